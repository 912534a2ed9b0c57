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

floorplan-check: place
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_splash $(CURDIR)/scripts/check_floorplan.tcl

# constraints and taps of the placed database, in every mode and corner
early-check: place
	signoff run signoff/srr.toml --early $(FLOW_RESULTS)/3_place.odb -j $(FLOW_CORES) --out build/signoff/early
