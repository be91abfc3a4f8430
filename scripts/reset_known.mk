# outputs known after reset, simulated in four states from an unknown start
RESET_KNOWN_DIR = $(OUT)/reset_known
RESET_KNOWN_BENCH = tb/reset_known_tb.sv
RESET_KNOWN_FAULT = tests/cases/reset_known_port_valid.patch
RESET_KNOWN_KIT_RAMS = $(foreach model,$(LINT_MODELS),$(if $(filter fakeram%,$(notdir $(model))),$(model)))
RESET_KNOWN_CELLS = $(filter-out $(RESET_KNOWN_KIT_RAMS),$(LINT_MODELS))
RESET_KNOWN_RAMS = $(addprefix $(RESET_KNOWN_DIR)/rams/,$(notdir $(RESET_KNOWN_KIT_RAMS)))


.PHONY: reset-known reset-known-fault reset-known-netlist

# The kit's fakeram models OR every write into the old word, so rows that the
# clearing sweep writes from an unknown start would stay unknown. The copies
# overwrite the word instead.
define RESET_KNOWN_RAM_COPIES
mkdir -p $(RESET_KNOWN_DIR)/rams
for model in $(RESET_KNOWN_KIT_RAMS); do \
  copy=$(RESET_KNOWN_DIR)/rams/$$(basename $$model); \
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $$model > $$copy; \
  grep -q 'mem\[addr_in\] <= wd_in;' $$copy || { echo "no OR write found in $$model"; exit 1; }; \
done
endef

reset-known: | build-link
	$(RESET_KNOWN_RAM_COPIES)
	$(SIM) $(RESET_KNOWN_BENCH) $(RTL) $(RESET_KNOWN_RAMS) $(RESET_KNOWN_CELLS) > $(RESET_KNOWN_DIR)/rtl.log 2>&1 || { cat $(RESET_KNOWN_DIR)/rtl.log; exit 1; }
	cat $(RESET_KNOWN_DIR)/rtl.log
	grep -q '^reset_known: [0-9]* passed, 0 failed$$' $(RESET_KNOWN_DIR)/rtl.log

# the same bench must fail on a copy of the RTL whose dec_tvalid has no reset
reset-known-fault: | build-link
	$(RESET_KNOWN_RAM_COPIES)
	rm -rf $(RESET_KNOWN_DIR)/fault
	mkdir -p $(RESET_KNOWN_DIR)/fault
	cp --parents $(RTL) $(RESET_KNOWN_DIR)/fault
	patch -s -p1 -d $(RESET_KNOWN_DIR)/fault < $(RESET_KNOWN_FAULT)
	if $(SIM) $(RESET_KNOWN_BENCH) $(addprefix $(RESET_KNOWN_DIR)/fault/,$(RTL)) $(RESET_KNOWN_RAMS) $(RESET_KNOWN_CELLS) > $(RESET_KNOWN_DIR)/fault.log 2>&1; then \
	  cat $(RESET_KNOWN_DIR)/fault.log; echo "the check passed on $(RESET_KNOWN_FAULT)"; exit 1; \
	fi
	cat $(RESET_KNOWN_DIR)/fault.log
	grep '^FAIL dec_tvalid: [1-9]' $(RESET_KNOWN_DIR)/fault.log

# The kit has models of its RVT cells only. The netlist also takes LVT and
# SLVT cells, which behave alike, so renamed copies stand in for them, without
# the primitives that the RVT files already define.
reset-known-netlist: $(SYNTH_NETLIST)
	$(RESET_KNOWN_RAM_COPIES)
	rm -rf $(RESET_KNOWN_DIR)/cells
	mkdir -p $(RESET_KNOWN_DIR)/cells
	for model in $(KIT_MODELS)/stdcell/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(RESET_KNOWN_DIR)/cells/$$name.v; \
	  for threshold in L SL; do \
	    awk '/^primitive/,/^endprimitive/ { next } { print }' $$model | \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" > $(RESET_KNOWN_DIR)/cells/$${name}_$$threshold.v; \
	  done; \
	done
	$(SIM_NETLIST) $(RESET_KNOWN_BENCH) $(SYNTH_NETLIST) $(RESET_KNOWN_RAMS) $(RESET_KNOWN_DIR)/cells/*.v > $(RESET_KNOWN_DIR)/netlist.log 2>&1 || { cat $(RESET_KNOWN_DIR)/netlist.log; exit 1; }
	cat $(RESET_KNOWN_DIR)/netlist.log
	grep -q '^reset_known: [0-9]* passed, 0 failed$$' $(RESET_KNOWN_DIR)/netlist.log
