# gate-level simulations in Icarus on a netlist or database of the flow

SIM_PYTHON ?= python3
SIM_BUILD ?= build/sims
SIM_JOBS ?= 2
SIM_NETLIST ?= $(FLOW_RESULTS)/3_place.odb
SIM_FAULT_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: sim-reset sim-scan sim-faults sims

# four-state reset, on a synthesized, placed or routed netlist
sim-reset:
	$(SIM_PYTHON) scripts/sim_reset.py --netlist $(SIM_NETLIST) --build $(SIM_BUILD)/reset

# scan shift through every chain, on a placed or routed netlist
sim-scan:
	$(SIM_PYTHON) scripts/sim_scan.py --netlist $(SIM_NETLIST) --build $(SIM_BUILD)/scan

# each sim_* case in tests/cases must make its check fail
sim-faults:
	$(SIM_PYTHON) tests/sim_faults.py --odb $(SIM_FAULT_ODB) --build $(SIM_BUILD)/faults --jobs $(SIM_JOBS)

sims: sim-reset sim-scan sim-faults
