# scan shift through every chain of a layout netlist
ifndef OUT
$(error scripts/scan_flush.mk needs OUT, so it is included after OUT is set)
endif

DEF ?= $(OUT)/flow/6_final.def
SCAN_FLUSH_DIR := $(OUT)/scan_flush
SCAN_FLUSH_CHAINS := 16
SCAN_FLUSH_BROKEN_CHAIN := 5
SCAN_FLUSH_PACKAGE := $(SCAN_FLUSH_DIR)/scan_flush_chains_pkg.sv

# the kit models RVT cells only: LVT and SLVT cells take copies under their own names
SCAN_FLUSH_RVT_MODELS = $(addprefix $(KIT_MODELS)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                          asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                          asap7sc7p5t_OA_RVT_TT_201020.v \
                          asap7sc7p5t_SEQ_RVT_TT_220101.v \
                          asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                          empty.v)
SCAN_FLUSH_MODELS = $(SCAN_FLUSH_RVT_MODELS) \
                    $(SCAN_FLUSH_DIR)/other_vt_models.v \
                    $(KIT_MODELS)/fakeram_256x128.v \
                    $(KIT_MODELS)/fakeram_256x64.v \
                    $(KIT_MODELS)/fakeram7_256x256.v

# NETLIST, LOG: the testbench on NETLIST, with the chains traced from the layout
scan_flush_run = $(SIM_NETLIST) $(SIM_TOP) scan_flush_tb $(SCAN_FLUSH_PACKAGE) tb/scan_flush_tb.sv $(1) \
  $(foreach model,$(SCAN_FLUSH_MODELS),$(SIM_LIBRARY) $(model)) > $(2) 2>&1
scan_flush_lines = grep -E '^(PASS|FAIL) chain|^(scan flush|chains):' $(1) || tail -n 20 $(1)

.PHONY: scan-flush scan-flush-fault

$(SCAN_FLUSH_DIR)/inputs.sha256: FORCE | build-link
	@test -f $(DEF) || { echo "scan flush: no layout $(DEF)"; exit 1; }
	@$(STAMP) $@ $(DEF) scripts/def_netlist.tcl -- "$(DEF)"

$(SCAN_FLUSH_DIR)/layout.v: $(SCAN_FLUSH_DIR)/inputs.sha256
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(DEF) NETLIST_FILE=$@ \
	  $(PNR_RUN) scripts/def_netlist.tcl > $(SCAN_FLUSH_DIR)/def_netlist.log 2>&1 || { tail -n 20 $(SCAN_FLUSH_DIR)/def_netlist.log; exit 1; }

$(SCAN_FLUSH_PACKAGE): $(SCAN_FLUSH_DIR)/layout.v scripts/scan_flush.py
	python3 scripts/scan_flush.py chains $< $(SCAN_FLUSH_CHAINS) $@ $(SCAN_FLUSH_DIR)/order.txt | tee $(SCAN_FLUSH_DIR)/chains.txt

$(SCAN_FLUSH_DIR)/other_vt_models.v:
	@mkdir -p $(@D)
	for vt in L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_FLUSH_RVT_MODELS); done > $@

scan-flush: $(SCAN_FLUSH_PACKAGE) $(SCAN_FLUSH_DIR)/other_vt_models.v
	@echo "scan flush: $(DEF)"
	@start=$$SECONDS; status=0; \
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/layout.v,$(SCAN_FLUSH_DIR)/flush.log) || status=$$?; \
	$(call scan_flush_lines,$(SCAN_FLUSH_DIR)/flush.log); \
	echo "simulation: $$((SECONDS - start)) s, exit $$status"; \
	grep -qx 'chains: $(SCAN_FLUSH_CHAINS) passed, 0 failed' $(SCAN_FLUSH_DIR)/flush.log || status=1; \
	exit $$status

# the same testbench must fail on a copy with one chain broken, at that chain alone
scan-flush-fault: $(SCAN_FLUSH_PACKAGE) $(SCAN_FLUSH_DIR)/other_vt_models.v
	@mkdir -p $(SCAN_FLUSH_DIR)/fault
	python3 scripts/scan_flush.py break $(SCAN_FLUSH_DIR)/layout.v $(SCAN_FLUSH_BROKEN_CHAIN) $(SCAN_FLUSH_DIR)/fault/layout.v
	@if $(call scan_flush_run,$(SCAN_FLUSH_DIR)/fault/layout.v,$(SCAN_FLUSH_DIR)/fault/flush.log); then \
	  echo "scan flush fault: the testbench passed the broken copy"; exit 1; \
	fi
	@$(call scan_flush_lines,$(SCAN_FLUSH_DIR)/fault/flush.log)
	@grep -q '^FAIL chain $(SCAN_FLUSH_BROKEN_CHAIN): ' $(SCAN_FLUSH_DIR)/fault/flush.log || \
	  { echo "scan flush fault: no FAIL line for chain $(SCAN_FLUSH_BROKEN_CHAIN)"; exit 1; }
	@grep -qx "chains: $$(($(SCAN_FLUSH_CHAINS) - 1)) passed, 1 failed" $(SCAN_FLUSH_DIR)/fault/flush.log || \
	  { echo "scan flush fault: more chains than chain $(SCAN_FLUSH_BROKEN_CHAIN) failed, or the run stopped early"; exit 1; }
	@echo "scan flush fault: chain $(SCAN_FLUSH_BROKEN_CHAIN) failed alone, as it must"
