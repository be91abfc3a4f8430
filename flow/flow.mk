FLOW_DIR ?= build/naics/flow
FLOW_NETLIST ?= build/naics/synth/naics.v
FLOW_SDC ?= constraints/naics_func.sdc
FLOW_SHIFT_SDC ?= constraints/naics_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# settings
# The setup margin in ps is about the gap between the A0 and B0 periods
# (31.5 ps), so that the B0 rounds change few cells. The hold margin covers
# the change from estimated to extracted wires up to the tree. Repair on
# global routes pads only real misses: at a margin of 0 it still padded
# about 4,700 ends that met hold narrowly, which setup repair had just sped
# up, and a margin just under 0 leaves those out. The routed repair then
# mends any end that extraction shows missing, and cell swaps after it aim
# the ends still short at a few ps over sign-off's figure, which read 3 ps
# better than the flow's in run signoff-0ad52b5. The shift stage pads the
# shift-mode hold misses to the same hold margin. The SLVT cap keeps one
# point under the specification's 32%.
#
# constraints beyond the committed SDC
# The stages read the functional SDC as it stands, and the shift stage the
# shift SDC. The one change is in the shift stage, which lifts the case
# analysis on scan_en: the timer gives a constant net no slew, and sign-off
# judges the slews of the scan_en tree in both modes.
NUM_THREADS ?= 8
PLACE_DENSITY ?= 0.60
SETUP_SLACK_MARGIN ?= 30
HOLD_SLACK_MARGIN ?= 5
ROUTE_HOLD_SLACK_MARGIN ?= -0.5
ROUTE_SWAP_MARGIN ?= 5
SLVT_CAP ?= 0.31

FLOW_REPORTS = $(FLOW_DIR)/reports
FLOW_LOGS = $(FLOW_DIR)/logs
FLOW_SETTINGS = $(NUM_THREADS) $(PLACE_DENSITY) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(ROUTE_HOLD_SLACK_MARGIN) $(ROUTE_SWAP_MARGIN) $(SLVT_CAP) $(PLATFORM_DIR)
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_REPORTS) \
  NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC) NUM_THREADS=$(NUM_THREADS) \
  PLACE_DENSITY=$(PLACE_DENSITY) SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
  HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) ROUTE_HOLD_SLACK_MARGIN=$(ROUTE_HOLD_SLACK_MARGIN) ROUTE_SWAP_MARGIN=$(ROUTE_SWAP_MARGIN) \
  SLVT_CAP=$(SLVT_CAP) ROUTER_HOOKS=$(ROUTER_HOOKS)
FLOW_TOOL_VERSION := $(shell $(PNR_VERSION) 2>/dev/null | tail -1)

.PHONY: flow flow-floorplan flow-scan flow-place flow-cts flow-grt flow-route flow-repair flow-shift flow-final flow-clean report-macro-clock FORCE

flow: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png
flow-floorplan: $(FLOW_DIR)/1_floorplan.odb
flow-scan: $(FLOW_DIR)/2_scan.odb
flow-place: $(FLOW_DIR)/3_place.odb
flow-cts: $(FLOW_DIR)/4_cts.odb
flow-grt: $(FLOW_DIR)/5_1_grt.odb
flow-route: $(FLOW_DIR)/5_2_route.odb
flow-repair: $(FLOW_DIR)/5_3_repair.odb
flow-shift: $(FLOW_DIR)/5_4_shift.odb
flow-final: $(FLOW_DIR)/6_final.odb

flow-clean:
	rm -rf $(FLOW_DIR)

# each SRAM's clock arrival against the setup slack of its reads and of its
# inputs, at the slow corner on a saved stage's extraction
# B0: REPORT_FROM=build/naics/b0 REPORT_STAGE=b0_final REPORT_PERIOD=709.2
REPORT_FROM ?= $(FLOW_DIR)
REPORT_STAGE ?= 6_final
REPORT_PERIOD ?= 740.7
report-macro-clock: | build-link
	@mkdir -p $(REPORT_FROM)/reports
	$(FLOW_ENV) RESULTS_DIR=$(REPORT_FROM) REPORTS_DIR=$(REPORT_FROM)/reports CLK_PERIOD=$(REPORT_PERIOD) STAGE=$(REPORT_STAGE) \
	  $(PNR_RUN) flow/report_macro_clock.tcl > $(REPORT_FROM)/reports/$(REPORT_STAGE)_macro_clock.log 2>&1 \
	  || { tail -20 $(REPORT_FROM)/reports/$(REPORT_STAGE)_macro_clock.log; exit 1; }
	@cat $(REPORT_FROM)/reports/$(REPORT_STAGE)_macro_clock.txt

# stamps
# A stage depends on a hash of its inputs (scripts, netlist, constraints, the
# database before it, settings and the router's version), which is rewritten
# only when it changes, so that a touched but unchanged input costs nothing.
define input_hash
	@mkdir -p $(@D)
	@{ echo '$(FLOW_SETTINGS) $(FLOW_TOOL_VERSION)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one router run, with its log and wall time
define router_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(PNR_RUN) flow/$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/$(1).log
endef

$(FLOW_DIR)/1_floorplan.hash: flow/setup.tcl flow/floorplan.tcl $(FLOW_NETLIST) $(FLOW_SDC) $(ROUTER_HOOKS) FORCE
	$(input_hash)
$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/1_floorplan.hash
	$(call router_stage,1_floorplan,floorplan.tcl)

$(FLOW_DIR)/2_scan.hash: flow/setup.tcl flow/scan.tcl $(ROUTER_HOOKS) $(FLOW_DIR)/1_floorplan.odb FORCE
	$(input_hash)
$(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/2_scan.def &: $(FLOW_DIR)/2_scan.hash
	$(call router_stage,2_scan,scan.tcl)

$(FLOW_DIR)/3_place.hash: flow/setup.tcl flow/place.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(FLOW_DIR)/2_scan.odb FORCE
	$(input_hash)
$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def &: $(FLOW_DIR)/3_place.hash
	$(call router_stage,3_place,place.tcl)

$(FLOW_DIR)/4_cts.hash: flow/setup.tcl flow/clock.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(FLOW_DIR)/3_place.odb FORCE
	$(input_hash)
$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.hash
	$(call router_stage,4_cts,clock.tcl)

$(FLOW_DIR)/5_1_grt.hash: flow/setup.tcl flow/global_route.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(FLOW_DIR)/4_cts.odb FORCE
	$(input_hash)
$(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_1_grt.def &: $(FLOW_DIR)/5_1_grt.hash
	$(call router_stage,5_1_grt,global_route.tcl)

$(FLOW_DIR)/5_2_route.hash: flow/setup.tcl flow/eco.tcl flow/detail_route.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(FLOW_DIR)/5_1_grt.odb FORCE
	$(input_hash)
$(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.def &: $(FLOW_DIR)/5_2_route.hash
	$(call router_stage,5_2_route,detail_route.tcl)

$(FLOW_DIR)/5_3_repair.hash: flow/setup.tcl flow/eco.tcl flow/routed_repair.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(FLOW_DIR)/5_2_route.odb FORCE
	$(input_hash)
$(FLOW_DIR)/5_3_repair.odb $(FLOW_DIR)/5_3_repair.def &: $(FLOW_DIR)/5_3_repair.hash
	$(call router_stage,5_3_repair,routed_repair.tcl)

$(FLOW_DIR)/5_4_shift.hash: flow/setup.tcl flow/eco.tcl flow/shift.tcl $(FLOW_SHIFT_SDC) $(ROUTER_HOOKS) $(FLOW_DIR)/5_3_repair.odb FORCE
	$(input_hash)
$(FLOW_DIR)/5_4_shift.odb $(FLOW_DIR)/5_4_shift.def &: $(FLOW_DIR)/5_4_shift.hash
	$(call router_stage,5_4_shift,shift.tcl)

$(FLOW_DIR)/6_final.hash: flow/setup.tcl flow/final.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(FLOW_DIR)/5_4_shift.odb FORCE
	$(input_hash)
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v \
  $(FLOW_DIR)/6_final.lef $(FLOW_DIR)/6_final.spef &: $(FLOW_DIR)/6_final.hash
	$(call router_stage,6_final,final.tcl)

# GDS: the kit's cell layouts merged into the routed DEF
$(FLOW_DIR)/6_final.gds.hash: flow/gds.py $(FLOW_DIR)/6_final.def FORCE
	$(input_hash)
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.gds.hash
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/6_final.def $@

# layout picture, drawn by OpenROAD from the DEF
$(FLOW_DIR)/6_final.png.hash: flow/setup.tcl flow/image.tcl $(FLOW_DIR)/6_final.def FORCE
	$(input_hash)
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.png.hash
	$(FLOW_ENV) IMAGE_DEF=$(FLOW_DIR)/6_final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/image.tcl > $(FLOW_LOGS)/6_image.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_image.log; exit 1; }
