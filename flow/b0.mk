B0_DIR ?= build/naics/b0
B0_START ?= $(FLOW_DIR)/5_4_shift

# settings
# Each end is aimed 5 ps past the B0 period, for the new wires of resized
# cells. A swap keeps 5 ps of hold at the fast corner in hand, since the
# rounds time both corners on one SPEF and sign-off extracts each corner on
# its own. The rounds end early once setup is met or a round gains nothing,
# and the rounds after that pass their database on unchanged.
B0_PERIOD ?= 709.2
B0_SETUP_MARGIN ?= 5
B0_HOLD_MARGIN ?= 5
B0_ROUNDS ?= 3
# The flow keeps A0 a point under the specification's SLVT limit, so that
# the rounds have room for Vt swaps; they may go up to the limit itself.
B0_SLVT_CAP ?= 0.32
B0_CHANGED_PERCENT ?= 4
B0_MOVED_PERCENT ?= 2

B0_REPORTS = $(B0_DIR)/reports
B0_LOGS = $(B0_DIR)/logs
B0_NAMES := $(addprefix b0_,$(shell seq 1 $(B0_ROUNDS)))
B0_LAST := $(B0_DIR)/$(lastword $(B0_NAMES))
B0_SETTINGS = $(NUM_THREADS) $(B0_PERIOD) $(B0_SETUP_MARGIN) $(B0_HOLD_MARGIN) $(B0_SLVT_CAP) $(PLATFORM_DIR)
B0_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(B0_DIR) REPORTS_DIR=$(B0_REPORTS) \
  SDC_FILE=$(FLOW_SDC) NUM_THREADS=$(NUM_THREADS) SLVT_CAP=$(B0_SLVT_CAP) ROUTER_HOOKS=$(ROUTER_HOOKS) \
  B0_PERIOD=$(B0_PERIOD) B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN)
B0_CHANGES = python3 scripts/eco_changes.py --base $(B0_START).def \
  --changed-percent $(B0_CHANGED_PERCENT) --moved-percent $(B0_MOVED_PERCENT)

.PHONY: b0-clean

b0-clean:
	rm -rf $(B0_DIR)

# stamps, as for the flow's stages, with the B0 settings
define b0_hash
	@mkdir -p $(@D)
	@{ echo '$(B0_SETTINGS) $(FLOW_TOOL_VERSION)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one router run of the B0 steps, with its log and wall time
define b0_step
	@mkdir -p $(B0_LOGS) $(B0_REPORTS)
	@echo "b0: $(1)"
	@start=$$(date +%s); \
	$(B0_ENV) $(2) $(PNR_RUN) flow/$(3) > $(B0_LOGS)/$(1).log 2>&1 || { tail -40 $(B0_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(B0_LOGS)/$(1).log
endef

# rounds
# Round N starts from round N-1, the first from the routed A0 database. Its
# report gets the counts of changed and moved cells against its start and
# against A0, and the round fails past the limits.
define b0_round
$(1)_START := $(if $(filter start,$(2)),$(B0_START),$(B0_DIR)/$(2))
$(1)_PREVIOUS := $(if $(filter start,$(2)),,$(B0_REPORTS)/$(2).rpt)
$(B0_DIR)/$(1).hash: flow/setup.tcl flow/eco.tcl flow/b0_round.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $$($(1)_START).odb $$($(1)_PREVIOUS) FORCE
	$$(b0_hash)
$(B0_DIR)/$(1).odb $(B0_DIR)/$(1).def $(B0_DIR)/$(1).spef $(B0_DIR)/$(1).v $(B0_REPORTS)/$(1).rpt &: $(B0_DIR)/$(1).hash
	$$(call b0_step,$(1),B0_NAME=$(1) B0_START=$$($(1)_START).odb B0_PREVIOUS_REPORT=$$($(1)_PREVIOUS),b0_round.tcl)
	$$(B0_CHANGES) --previous $$($(1)_START).def $(B0_DIR)/$(1).def | tee -a $(B0_REPORTS)/$(1).rpt
endef
$(foreach index,$(shell seq 1 $(B0_ROUNDS)),$(eval $(call b0_round,b0_$(index),$(word $(index),start $(B0_NAMES)))))

# fill and hand-off views of the last round
$(B0_DIR)/b0_final.hash: flow/setup.tcl flow/b0_final.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(B0_LAST).odb FORCE
	$(b0_hash)
$(B0_DIR)/b0_final.odb $(B0_DIR)/b0_final.def $(B0_DIR)/b0_final.v $(B0_DIR)/b0_final.lef \
  $(B0_DIR)/b0_final.spef &: $(B0_DIR)/b0_final.hash
	$(call b0_step,b0_final,B0_START=$(B0_LAST).odb,b0_final.tcl)

$(B0_DIR)/b0_changes.txt: $(B0_START).def $(B0_DIR)/b0_final.def
	$(B0_CHANGES) $(B0_DIR)/b0_final.def > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(B0_DIR)/b0_checks.txt: $(B0_DIR)/b0_final.def $(foreach name,$(B0_NAMES),$(B0_DIR)/$(name).def $(B0_REPORTS)/$(name).rpt)
	status=0; \
	python3 scripts/flow_figures.py $(B0_DIR) rounds $(B0_START) $(B0_NAMES) > $@.new || status=1; \
	python3 scripts/check_slvt.py $(addprefix $(B0_DIR)/,$(addsuffix .def,$(B0_NAMES) b0_final)) >> $@.new || status=1; \
	cat $@.new; \
	if [[ $$status != 0 ]]; then rm $@.new; exit 1; fi
	mv $@.new $@

$(B0_DIR)/b0_final.gds.hash: flow/gds.py $(B0_DIR)/b0_final.def FORCE
	$(b0_hash)
$(B0_DIR)/b0_final.gds: $(B0_DIR)/b0_final.gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py $(B0_DIR)/b0_final.def $@
