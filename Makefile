FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from a full run
SIGNOFF_ARGS ?=
export FLOW_HOME

.PHONY: test ci model-check function early-check signoff signoff-run sim-reset-final sim-scan-final clean

test: ci

# ci steps with the threads that each keeps busy, run side by side within CI_THREADS and tallied by scripts/ci.sh.
# the checks of the placed block wait for place-ci, and each group starts with its longest step. place-ci takes eight
# of the fourteen threads, so that the sign-off function run (four), the benches and the model checks end beside it.
CI_THREADS ?= 14
CI_STEPS = place-ci:$(FLOW_CORES) function:$(SIGNOFF_CORES) bench-lanes5:$(TB_JOBS) bench-lanes4:$(TB_JOBS) \
	bench-faults:$(TB_JOBS) model-check:1 \
	sim-faults:$(SIM_JOBS):place-ci sim-scan:1:place-ci check-faults-placed:1:place-ci \
	early-check:$(FLOW_CORES):place-ci sim-reset:1:place-ci floorplan-check:1:place-ci \
	clock-tree-fault:$(FLOW_CORES):place-ci

# every stage from the checkout to gds, the hand-off views, the project's own checks on the routed block, and sign-off
SIGNOFF_STEPS = layout eco views clock-tree clock-tree-skew-fault cell-classes final-check check-faults \
	sim-reset-final sim-scan-final signoff-run views-check views-check-fault

# the placed checks take place-ci's database without placing again, and the fault simulations run three at a time,
# since they are the longest step after placement
ci: export PLACE_FIRST =
ci: export SIM_JOBS = 3
ci: export SIGNOFF_CORES = 4
ci:
	CI_THREADS=$(CI_THREADS) bash scripts/ci.sh $(CI_STEPS)

model-check:
	OPENBLAS_NUM_THREADS=1 $(PYTHON) model/test_model.py
	OPENBLAS_NUM_THREADS=1 $(PYTHON) model/check_schedule.py

signoff:
	bash scripts/ci.sh $(SIGNOFF_STEPS)

signoff-run:
	signoff run signoff/srr.toml -D flow=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) -j $(SIGNOFF_CORES) --out build/signoff/srr $(SIGNOFF_ARGS)

sim-reset-final:
	$(MAKE) --no-print-directory sim-reset SIM_NETLIST=$(FINAL_RESULTS)/6_final.odb SIM_BUILD=build/sims/final

sim-scan-final:
	$(MAKE) --no-print-directory sim-scan SIM_NETLIST=$(FINAL_RESULTS)/6_final.odb SIM_BUILD=build/sims/final

function:
	signoff run signoff/srr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

include tb/bench.mk
include flow/flow.mk

# the routed block that the views, the own checks and sign-off take is the eco variant's
FINAL_RESULTS = $(ECO_RESULTS)
CLOCK_TREE_ODB = $(FINAL_RESULTS)/6_final.odb
CLOCK_TREE_SPEF = $(FINAL_RESULTS)/6_final.spef
CELLS_ODB = $(FINAL_RESULTS)/6_final.odb
CHECK_FINAL = $(FINAL_RESULTS)/6_final.odb
VIEWS_ODB = $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS = $(FINAL_RESULTS)/6_final.gds

include tests/sims.mk
include tests/checks.mk
include flow/views.mk
include flow/power.mk

clean:
	rm -rf build/flow build/signoff build/tb build/sims build/clock_tree build/clock_tree_fault build/checks build/views build/views_check
