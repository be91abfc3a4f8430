# database, output folder and main period
# B0: VIEWS_FROM=build/naics/b0 VIEWS_STAGE=(last round) VIEWS_NAME=b0 VIEWS_PERIOD=709.2
VIEWS_FROM ?= $(FLOW_DIR)
VIEWS_STAGE ?= 6_final
VIEWS_NAME ?= a0
VIEWS_PERIOD ?= 740.7
VIEWS_DIR := $(OUT)/views/$(VIEWS_NAME)
VIEWS_WORK := $(OUT)/views/work/$(VIEWS_NAME)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_SOURCE = $(addprefix $(VIEWS_FROM)/$(VIEWS_STAGE),.odb .spef .v .gds)
VIEWS_FILES = $(addprefix $(TOP),.gds .v .lef $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc))
VIEWS_SCRIPTS = flow/views.tcl flow/libraries.tcl flow/setup.tcl $(ROUTER_HOOKS)

.PHONY: views views-check views-check-fault
.SECONDARY: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/lib_%.sha256) $(VIEWS_MODES:%=$(VIEWS_WORK)/sdc_%.sha256)

views: $(VIEWS_DIR)/SHA256SUMS

# every view is redone when the content of the database or the period changes
$(VIEWS_WORK)/source.sha256: FORCE | build-link
	@for file in $(VIEWS_SOURCE); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	@$(STAMP) $@ $(VIEWS_SOURCE) -- "$(VIEWS_PERIOD)" "$(FLOW_TOOL_VERSION)"

# layout and netlist as the flow wrote them
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/$(TOP).%: $(VIEWS_WORK)/source.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/$(VIEWS_STAGE).$* $@

# The kit has one set of extraction rules, so one SPEF serves every corner
# and the corner names are links to the same file.
$(VIEWS_DIR)/$(TOP)_ss.spef: $(VIEWS_WORK)/source.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/$(VIEWS_STAGE).spef $@
$(VIEWS_DIR)/$(TOP)_tt.spef $(VIEWS_DIR)/$(TOP)_ff.spef: $(VIEWS_DIR)/$(TOP)_ss.spef
	ln -f $< $@

# write_timing_model counts the clock port's driving cell into every arc,
# so the models come from the functional constraints without their
# set_driving_cell lines
$(VIEWS_WORK)/$(TOP)_func_model.sdc: $(SDC_FUNC) | build-link
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' $< > $@
	! grep -n set_driving_cell $@

# one router session a view: view, corner, SDC, log name, mode
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: $(4)"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(VIEWS_WORK) REPORTS_DIR=$(VIEWS_WORK) NUM_THREADS=$(NUM_THREADS) \
	  SLVT_CAP=$(SLVT_CAP) ROUTER_HOOKS=$(ROUTER_HOOKS) CLK_PERIOD=$(VIEWS_PERIOD) \
	  VIEW=$(1) VIEWS_CORNER=$(2) SDC_FILE=$(3) VIEWS_MODE=$(5) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_DATABASE=$(VIEWS_FROM)/$(VIEWS_STAGE).odb VIEWS_SPEF=$(VIEWS_FROM)/$(VIEWS_STAGE).spef \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/$(4).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(4).log; exit 1; }
endef

$(VIEWS_WORK)/lef.sha256: $(VIEWS_WORK)/source.sha256 FORCE
	@$(STAMP) $@ $< $(VIEWS_SCRIPTS)
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/lef.sha256
	$(call views_session,lef,ss,,lef)

$(VIEWS_WORK)/lib_%.sha256: $(VIEWS_WORK)/source.sha256 $(VIEWS_WORK)/$(TOP)_func_model.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(VIEWS_SCRIPTS) -- $*
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_WORK)/lib_%.sha256
	$(call views_session,liberty,$*,$(VIEWS_WORK)/$(TOP)_func_model.sdc,lib_$*)

# each mode's constraints as the timer resolves them on this database, with
# the port budgets' reference pins written out
$(VIEWS_WORK)/sdc_%.sha256: $(VIEWS_WORK)/source.sha256 constraints/$(TOP)_%.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(VIEWS_SCRIPTS) -- $*
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_WORK)/sdc_%.sha256
	$(call views_session,sdc,ss,constraints/$(TOP)_$*.sdc,sdc_$*,$*)

$(VIEWS_DIR)/SHA256SUMS: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > SHA256SUMS
	@echo "views: $(VIEWS_DIR)"
	@cat $(VIEWS_WORK)/$(TOP)_*.rpt

# read-back: the GDS in KLayout, the LEF and models under a test top, the
# netlist on the kit's cells, and the models' port timing against flat timing
# die of the outline fixed at RTL freeze
VIEWS_DIE := 399.600 250.560
VIEWS_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_views.py check --die $(VIEWS_DIE) --constraints $(SDC_FUNC) \
  --router "$(PNR_RUN)" --database $(VIEWS_FROM)/$(VIEWS_STAGE).odb

views-check: views
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(VIEWS_WORK)/check

# the same check must fail on a copy with a LEF pin removed and a GDS shape
# beyond the die
views-check-fault: views
	python3 scripts/check_views.py damage --views $(VIEWS_DIR) --out $(VIEWS_WORK)/damaged
	! $(VIEWS_CHECK) --views $(VIEWS_WORK)/damaged --work $(VIEWS_WORK)/damaged_check --parts gds,lef > $(VIEWS_WORK)/damaged_check.txt
	grep '^FAIL gds bounding box' $(VIEWS_WORK)/damaged_check.txt
	grep '^FAIL lef pins: .*missing dec_tvalid' $(VIEWS_WORK)/damaged_check.txt
