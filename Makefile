FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF_CORES ?= 8
export FLOW_HOME

.PHONY: test ci model-check function early-check signoff clean

test: ci

# ci steps, tallied by scripts/ci.sh
CI_STEPS = model-check function bench-lanes4 bench-lanes5 place-ci floorplan-check early-check

ci:
	bash scripts/ci.sh $(CI_STEPS)

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_schedule.py

function:
	signoff run signoff/srr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

include tb/bench.mk
include flow/flow.mk

clean:
	rm -rf build/flow build/signoff build/tb
