SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

TOP := naics
OUT := build/$(TOP)
RTL := $(shell python3 scripts/design_list.py files)
SDC_FUNC := constraints/naics_func.sdc
SDC_SHIFT := constraints/naics_shift.sdc
SIGNOFF_CONFIG := signoff/naics.toml
STAMP := python3 scripts/stamp.py

# synthesis
# Synthesis aims 25 ps under the A0 period. On the RTL of the SRAM clock
# gates it then gave 83,488 cells against 86,795 at 740.7 ps, and the same
# flow reached -2.3 ps routed at 740.7 ps against -19.8 ps (runs e5 and ra);
# the lane's deep arithmetic paths set both figures.
SYNTH_PERIOD ?= 715
SYNTH_DIR := $(OUT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

# no tool runs with more than four threads
NUM_THREADS ?= $(TOOL_THREADS)
-include flow/flow.mk
-include flow/b0.mk
include flow/views.mk

# what the flow leaves: a DEF for each stage, in order
FLOW_DEFS ?= $(addprefix $(OUT)/flow/,1_floorplan.def 2_scan.def 3_place.def 4_cts.def 5_1_grt.def 5_2_route.def 6_final.def)
FLOW_PLACED_DEF ?= $(OUT)/flow/3_place.def
FLOW_TARGET ?= flow
FLOW_FINAL_TARGET ?= $(FLOW_TARGET)

# the latest stage reached, up to $(1): the chain of DEFs ends at the first
# stage missing, since a failed stage loses its outputs
LATEST_DEF = def=; \
	for candidate in $(FLOW_DEFS); do \
	  if [[ -f $$candidate ]]; then def=$$candidate; else break; fi; \
	  if [[ $$candidate == $(1) ]]; then break; fi; \
	done

.PHONY: picture picture-routed tool-check lint bench mutants synth ci-flow layout-setup layout-hold layout-drc layout-figures-fault slvt-check slvt-fault equivalence early placed-checks floorplan-check floorplan-fault power-sources power-sources-fault b0 b0-equivalence b0-changes-fault signoff-b0 ci signoff build-link FORCE

# the machine's tools, which CI takes as installed
tool-check:
	@for command in $(TOOL_COMMANDS) signoff verilator openroad klayout python3; do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done

# build/ is a link to a folder under /var/cache, one for each checkout, so
# that results stay out of the checkout. Where build/ is missing, make links
# it to BUILD_CACHE, which it creates; where its folder is gone, make creates
# the folder again. Where BUILD_CACHE can't be created, build/ is a plain
# folder of the checkout.
BUILD_CACHE ?= /var/cache/naics/build-$(shell printf '%s' '$(CURDIR)' | sha256sum | cut -c 1-12)

build-link:
	@if [[ -L build && ! -e build ]]; then \
	  mkdir -p "$$(readlink build)" && echo "build/: created its folder $$(readlink build)"; \
	elif [[ ! -e build && ! -L build ]]; then \
	  if mkdir -p $(BUILD_CACHE) 2> /dev/null && [[ -w $(BUILD_CACHE) ]]; then \
	    ln -s $(BUILD_CACHE) build && echo "build/: linked to $(BUILD_CACHE)"; \
	  else \
	    mkdir build && echo "build/: $(BUILD_CACHE) can't be created, so build/ is a folder of the checkout"; \
	  fi; \
	fi
	@test -d build/ || { echo "build/ is not a folder, nor a link to one"; exit 1; }

# lint
# the kit's models stand in for its SRAMs and the cells that the RTL places
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog
LINT_MODELS := $(KIT_MODELS)/fakeram_256x128.v \
               $(KIT_MODELS)/fakeram_256x64.v \
               $(KIT_MODELS)/fakeram7_256x256.v \
               $(KIT_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(KIT_MODELS)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(KIT_MODELS)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

lint:
	verilator --lint-only --timing -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) \
	  scripts/lint.vlt $(RTL) $(addprefix -v ,$(LINT_MODELS))

# function: sign-off's own runs of the testbench, its coverage and its mutants
bench: | build-link
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/bench -j $(TOOL_THREADS)

mutants: | build-link
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(TOOL_THREADS)

# synthesis, redone when the content of its inputs changes
$(SYNTH_DIR)/inputs.sha256: FORCE | build-link
	@$(STAMP) $@ $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk -- "$(SYNTH_PERIOD)" "$$($(SYNTH_VERSION))"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) $(SYNTH_DIR) $(SYNTH_PERIOD) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/netlist_units.py $@ $(SYNTH_DIR)/endpoints.txt > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/slack.txt >> $(SYNTH_DIR)/units.txt
	@cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_NETLIST)

# the flow at full size, as far as it goes
ci-flow: $(FLOW_TARGET)

# the flow's own figures: setup and hold slack at its latest stage, and the
# router's markers of every stage that routes, each against its pending row
# The flow repeats its figures exactly with its thread count pinned (runs
# layout-fc607cd and layout-cf9bcdb, stage by stage), so a listed figure is
# compared as it stands, without a tolerance.
layout-setup layout-hold layout-drc: | build-link
	python3 scripts/flow_figures.py $(OUT)/flow $(@:layout-%=%) --pending signoff/pending

# the same script must fail on copies of the reports and rows damaged for it
layout-figures-fault: | build-link
	python3 scripts/figure_faults.py $(OUT)/flow --pending signoff/pending --out build/ci/figure_faults

# SLVT share of the final database
slvt-check: | build-link
	python3 scripts/check_slvt.py $(OUT)/flow/6_final.def

# the check must fail on a copy with SLVT one cell over the limit
slvt-fault: | build-link
	python3 -c 'import re, sys; sys.path.insert(0, "scripts"); from check_floorplan import SLVT_SHARE; \
	  text = open(sys.argv[1]).read(); start = text.index("\nCOMPONENTS "); end = text.index("\nEND COMPONENTS"); \
	  lines = text[start:end].split("\n"); \
	  cells = [index for index, line in enumerate(lines) if re.match(r"\s*-\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)\s", line) and not re.match(r"\s*-\s+\S+\s+(TAPCELL|FILLER|DECAP)", line)]; \
	  slvt = [index for index in cells if re.match(r"\s*-\s+\S+\s+\S+_SL\s", lines[index])]; \
	  needed = int(SLVT_SHARE / 100 * len(cells)) + 1 - len(slvt); \
	  other = [index for index in cells if index not in set(slvt)][:needed]; \
	  chosen = set(other); \
	  lines = [re.sub(r"_ASAP7_75t_(R|L)(\s)", r"_ASAP7_75t_SL\2", line, count=1) if index in chosen else line for index, line in enumerate(lines)]; \
	  open(sys.argv[2], "w").write(text[:start] + "\n".join(lines) + text[end:])' $(OUT)/flow/6_final.def $(OUT)/slvt_over.def
	! python3 scripts/check_slvt.py $(OUT)/slvt_over.def > $(OUT)/slvt_over.txt
	cat $(OUT)/slvt_over.txt
	grep '^FAIL slvt share: slvt_over.def: ' $(OUT)/slvt_over.txt
	rm $(OUT)/slvt_over.def

# equivalence of the flow's latest netlist, else the synthesized one, with the RTL
equivalence: $(SYNTH_NETLIST)
	$(call LATEST_DEF,none); \
	netlist=$(SYNTH_NETLIST); \
	if [[ -n $$def ]]; then \
	  netlist=$(OUT)/equivalence/layout.v; \
	  mkdir -p $(OUT)/equivalence; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$$def NETLIST_FILE=$$netlist \
	    $(PNR_RUN) scripts/def_netlist.tcl > $(OUT)/equivalence/def_netlist.log 2>&1 || { tail -n 20 $(OUT)/equivalence/def_netlist.log; exit 1; }; \
	fi; \
	scan=; \
	if grep -q 'SDFH' $$netlist; then scan=scan; fi; \
	echo "equivalence: $${def:-$$netlist} $$scan"; \
	$(EQUIV_RUN) $$netlist $(OUT)/equivalence $(SYNTH_DIR)/stages $$scan

# constraints and taps on the placed design, else on the synthesized netlist
early: $(SYNTH_NETLIST)
	$(call LATEST_DEF,$(FLOW_PLACED_DEF)); \
	database=$(SYNTH_NETLIST); \
	if [[ $$def == $(FLOW_PLACED_DEF) ]]; then database=$$def; fi; \
	echo "early: $$database"; \
	signoff run $(SIGNOFF_CONFIG) --early $$database

# legal placement, legal macros and a connected grid on the placed design
placed-checks: | build-link
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -D layout=$(FLOW_PLACED_DEF) --out build/signoff/placed

# floorplan, scan and Vt targets on the placed design, the flow's settings and,
# once routed, the wires
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --netlist $(SYNTH_NETLIST)

floorplan-check: | build-link
	$(call LATEST_DEF,none); \
	routed=; \
	if [[ $$def == *route* || $$def == *final* ]]; then routed="--routed $$def"; fi; \
	$(FLOORPLAN_CHECK) --def $(FLOW_PLACED_DEF) $$routed

# every floorplan check must fail on a copy of the layout damaged for it
floorplan-fault: | build-link
	$(call LATEST_DEF,none); \
	routed=; \
	if [[ $$def == *route* || $$def == *final* ]]; then routed="--routed $$def"; fi; \
	python3 scripts/floorplan_faults.py --netlist $(SYNTH_NETLIST) --def $(FLOW_PLACED_DEF) $$routed --out build/ci/floorplan_faults

# sign-off's bump sources, regenerated from the floorplan and held to the
# committed copy
power-sources: | build-link
	python3 scripts/power_sources.py $(OUT)/flow/1_floorplan.def $(OUT)/power_sources.toml
	diff -u signoff/naics.power.toml $(OUT)/power_sources.toml

# the same script must fail on a copy of the floorplan without the VSS straps
# of the west half
power-sources-fault: | build-link
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = re.search(r"^ *- VSS \(", text, re.M).start(); end = text.index(";", start); \
	  cut = re.sub(r"\n *NEW M9 \d+ \+ SHAPE STRIPE \( (\d+) [^\n]*", lambda m: "" if int(m.group(1)) < 200000 else m.group(0), text[start:end]); \
	  open(sys.argv[2], "w").write(text[:start] + cut + text[end:])' $(OUT)/flow/1_floorplan.def $(OUT)/cut_straps.def
	! python3 scripts/power_sources.py $(OUT)/cut_straps.def $(OUT)/cut_straps.toml > $(OUT)/cut_straps.txt
	grep '^FAIL power sources: VSS bump' $(OUT)/cut_straps.txt | head -n 3

ci: | build-link
	bash scripts/ci.sh

# B0: timing ECO rounds on the routed A0 database, with the count of changed
# and moved cells against A0, the router's markers of each round and the
# SLVT share of every B0 database
b0: $(B0_DIR)/b0_final.gds $(B0_DIR)/b0_changes.txt $(B0_DIR)/b0_checks.txt | build-link

# every round's netlist and the final one proved equal to the RTL, as for A0
b0-equivalence: $(SYNTH_NETLIST) $(B0_DIR)/b0_final.v
	for name in $(B0_NAMES) b0_final; do \
	  echo "equivalence: $(B0_DIR)/$$name.v"; \
	  $(EQUIV_RUN) $(B0_DIR)/$$name.v $(B0_DIR)/equivalence/$$name $(SYNTH_DIR)/stages scan || exit 1; \
	done

# the count must fail on a copy of A0 with every 30th placed cell one site
# east, 3.3% of the cells against the 2% allowed to move
b0-changes-fault: | build-link
	mkdir -p $(B0_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("\nCOMPONENTS "); end = text.index("\nEND COMPONENTS"); \
	  lines = text[start:end].split("\n"); \
	  placed = [index for index, line in enumerate(lines) if "+ PLACED" in line and not re.match(r"\s*-\s+\S+\s+(TAPCELL|FILLER|DECAP)", line)]; \
	  chosen = set(placed[::30]); \
	  shift = lambda line: re.sub(r"(PLACED \( )(-?\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 54), line); \
	  lines = [shift(line) if index in chosen else line for index, line in enumerate(lines)]; \
	  open(sys.argv[2], "w").write(text[:start] + "\n".join(lines) + text[end:])' $(B0_START).def $(B0_DIR)/moved_cells.def
	! $(B0_CHANGES) $(B0_DIR)/moved_cells.def > $(B0_DIR)/moved_cells.txt
	cat $(B0_DIR)/moved_cells.txt
	grep '^FAIL eco moved' $(B0_DIR)/moved_cells.txt

# sign-off of B0 at 1.41 GHz
signoff-b0: b0 | build-link
	signoff run signoff/naics_b0.toml $(SIGNOFF_ARGS)

# the whole sign-off of both levels, each after the project's own checks on
# the same build: A0, then the B0 rounds on its routed database. A failing
# A0 verdict does not stop B0; make fails at the end if either failed.
SIGNOFF_ARGS ?= -j $(TOOL_THREADS)
signoff: $(FLOW_FINAL_TARGET) | build-link
	$(MAKE) --no-print-directory reset-known reset-known-netlist scan-flush floorplan-check power-sources
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory b0 b0-equivalence || exit 1; \
	$(MAKE) --no-print-directory scan-flush DEF=$(B0_DIR)/b0_final.def SCAN_FLUSH_DIR=$(B0_DIR)/scan_flush || exit 1; \
	signoff run signoff/naics_b0.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the README's picture: the placed layout, drawn wide and made small
picture: | build-link
	mkdir -p $(OUT)/picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(OUT)/picture REPORTS_DIR=$(OUT)/picture \
	  NUM_THREADS=$(NUM_THREADS) IMAGE_DEF=$(FLOW_PLACED_DEF) IMAGE_FILE=$(OUT)/picture/placed_wide.png IMAGE_WIDTH=5000 \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/image.tcl > $(OUT)/picture/image.log 2>&1
	convert $(OUT)/picture/placed_wide.png -resize 800x doc/placed.png

# the routed layout, from the flow's own picture of 6_final
picture-routed: $(OUT)/flow/6_final.png
	convert $(OUT)/flow/6_final.png -resize 800x doc/routed.png

# own checks: outputs known after reset, and the scan chains flushed
include scripts/reset_known.mk
include scripts/scan_flush.mk
