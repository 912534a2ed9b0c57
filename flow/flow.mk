# orfs from the repository into build/flow, one database a stage
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) $(FLOW_ARGS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/srr/base

.PHONY: synth floorplan place place-ci floorplan-check early-check

synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) place

# placement with its own checks: legal cells and macros, every supply pin on the grid
place-ci: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl

# a check of the placed block places it first, except in ci, whose place-ci step has done so
PLACE_FIRST ?= place

floorplan-check: $(PLACE_FIRST)
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_splash $(CURDIR)/scripts/check_floorplan.tcl

# constraints and taps of the placed database, in every mode and corner
early-check: $(PLACE_FIRST)
	signoff run signoff/srr.toml --early $(FLOW_RESULTS)/3_place.odb -j $(FLOW_CORES) --out build/signoff/early

# clock tree to gds
layout:
	$(FLOW_MAKE) finish

.PHONY: layout

# clk_core insertion delay and skew at both corners, on the routed database with its extracted parasitics
CLOCK_TREE_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_TREE_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_TREE_OUT ?= build/clock_tree

clock-tree:
	mkdir -p $(CLOCK_TREE_OUT)
	for corner in slow fast; do \
	  CLOCK_ODB=$(CLOCK_TREE_ODB) CLOCK_SPEF=$(CLOCK_TREE_SPEF) CLOCK_CORNER=$$corner SRR_HOME=$(CURDIR) \
	    CLOCK_REPORT=$(CLOCK_TREE_OUT)/$$corner.txt openroad -exit -no_splash -threads $(FLOW_CORES) scripts/clock_tree.tcl \
	    > $(CLOCK_TREE_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -h "^clock_tree" $(CLOCK_TREE_OUT)/$$corner.log; \
	done; exit $${status:-0}

.PHONY: clock-tree

# placed cells by class on the routed block
CELLS_ODB ?= $(FLOW_RESULTS)/6_final.odb

cell-classes:
	mkdir -p build/checks
	CELLS_ODB=$(CELLS_ODB) CELLS_REPORT=build/checks/cells.txt openroad -exit -no_splash scripts/cell_classes.tcl
	cat build/checks/cells.txt

.PHONY: cell-classes

# the tables of runs/baseline.rst: hold buffers by endpoint with the port registers' clock offsets, repaired nets by kind,
# setup slack by unit after placement and on the routed block, and sign-off's workload power by class and macro
BASELINE_OUT ?= build/baseline
BASELINE_SIGNOFF ?= build/signoff/srr

baseline: baseline-hold baseline-repair baseline-slack baseline-power

baseline-hold:
	mkdir -p $(BASELINE_OUT)
	for corner in SS TT FF; do \
	  BASELINE_ODB=$(FINAL_RESULTS)/6_final.odb BASELINE_SPEF=$(FINAL_RESULTS)/6_final.spef BASELINE_CORNER=$$corner \
	    BASELINE_REPORT=$(BASELINE_OUT)/hold_$$corner.txt SRR_HOME=$(CURDIR) \
	    openroad -exit -no_splash -threads 1 scripts/baseline_hold.tcl > $(BASELINE_OUT)/hold_$$corner.log 2>&1 || exit 1; \
	done
	BASELINE_HOLD="$(foreach corner,SS TT FF,$(BASELINE_OUT)/hold_$(corner).txt)" BASELINE_REPORT=$(BASELINE_OUT)/hold.txt \
	  $(PYTHON) scripts/baseline_ports.py

baseline-repair:
	mkdir -p $(BASELINE_OUT)
	BASELINE_ODB=$(FINAL_RESULTS)/6_final.odb BASELINE_REPORT=$(BASELINE_OUT)/repair.txt \
	  openroad -exit -no_splash -threads 1 scripts/baseline_repair.tcl > $(BASELINE_OUT)/repair.log 2>&1

baseline-slack:
	mkdir -p $(BASELINE_OUT)
	BASELINE_STAGE=placed BASELINE_ODB=$(FLOW_RESULTS)/3_place.odb BASELINE_REPORT=$(BASELINE_OUT)/slack_placed.txt \
	  SRR_HOME=$(CURDIR) openroad -exit -no_splash -threads 1 scripts/baseline_slack.tcl > $(BASELINE_OUT)/slack_placed.log 2>&1
	BASELINE_STAGE=routed BASELINE_ODB=$(FINAL_RESULTS)/6_final.odb BASELINE_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  BASELINE_REPORT=$(BASELINE_OUT)/slack_routed.txt SRR_HOME=$(CURDIR) \
	  openroad -exit -no_splash -threads 1 scripts/baseline_slack.tcl > $(BASELINE_OUT)/slack_routed.log 2>&1

baseline-power:
	mkdir -p $(BASELINE_OUT)
	BASELINE_SIGNOFF=$(BASELINE_SIGNOFF) BASELINE_CONFIG=signoff/srr.toml BASELINE_REPORT=$(BASELINE_OUT)/power.txt \
	  $(PYTHON) scripts/baseline_power.py

.PHONY: baseline baseline-hold baseline-repair baseline-slack baseline-power

# the clock tree script must fail on a database without a tree and on one whose sram clock pins are moved to the root
clock-tree-fault:
	mkdir -p build/clock_tree_fault
	! CLOCK_ODB=$(FLOW_RESULTS)/3_place.odb CLOCK_CORNER=slow SRR_HOME=$(CURDIR) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) scripts/clock_tree.tcl > build/clock_tree_fault/no_tree.log 2>&1
	grep -q "clock_tree: FAIL, the database has no clock tree" build/clock_tree_fault/no_tree.log

.PHONY: clock-tree-fault

clock-tree-skew-fault:
	mkdir -p build/clock_tree_fault
	FAULT_IN=$(FLOW_RESULTS)/4_cts.odb FAULT_OUT=build/clock_tree_fault/sram_on_root.odb \
	  openroad -exit -no_splash tests/faults/clock_sram_on_root.tcl > build/clock_tree_fault/sram_on_root_build.log 2>&1
	! CLOCK_ODB=build/clock_tree_fault/sram_on_root.odb CLOCK_CORNER=slow SRR_HOME=$(CURDIR) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) scripts/clock_tree.tcl > build/clock_tree_fault/sram_on_root.log 2>&1
	grep -q "clock_tree slow: FAIL" build/clock_tree_fault/sram_on_root.log

.PHONY: clock-tree-skew-fault

# last fixes on the routed database, as a flow variant of its own whose final report and gds the flow writes: setup,
# hold, their route, and the SLVT drivers of nets near their slew limit (flow/eco_slew.tcl)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/srr/eco
FLOW_MAKE_ECO = $(FLOW_MAKE) FLOW_VARIANT=eco

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb flow/eco_setup.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/eco_lib.tcl
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/srr/eco $(FLOW_WORK)/reports/asap7/srr/eco $(FLOW_WORK)/objects/asap7/srr/eco
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_routed_failed.odb $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_eco_setup.odb $(ECO_RESULTS)/6_eco_snapshot.tcl $(ECO_RESULTS)/6_eco_critical.tcl \
	  $(ECO_RESULTS)/6_eco_placed.odb $(FLOW_WORK)/logs/asap7/srr/eco/6_0_eco_route_*.log
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl ECO_SPEF=$(FLOW_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=6_0_eco_setup
	$(FLOW_MAKE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SPEF=$(FLOW_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory eco-route
	$(FLOW_MAKE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl ECO_SLEW_STEP=extract RUN_LOG_NAME_STEM=6_0_eco_slew_extract \
	  && $(FLOW_MAKE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl ECO_SLEW_STEP=swap RUN_LOG_NAME_STEM=6_0_eco_slew \
	  || { mv -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_routed_failed.odb; exit 1; }

# detailed routing of the ECO with every signal net routed again along its guides, since the incremental route
# stopped on DRT-1231 (a pin without access point, on a net that the ECO had not touched) in R7, R8, R9 and R10, each
# time after 10 to 30 minutes; again after DRT-1231 with those pins' nets unrouted. Any other failure, or a fourth
# DRT-1231, stops it
ECO_LOGS = $(FLOW_WORK)/logs/asap7/srr/eco

eco-route:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_LOGS)/6_0_eco_route_*.log
	for try in 1 2 3 4; do \
	  $(FLOW_MAKE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$try \
	    ECO_ROUTE_ALL=1 && break; \
	  grep -q "ERROR DRT-1231" $(ECO_LOGS)/6_0_eco_route_$$try.log || exit 1; \
	done
	test -s $(ECO_RESULTS)/6_1_fill.odb

.PHONY: eco-route

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE_ECO) do-6_report do-gds

.PHONY: eco
