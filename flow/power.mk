# workload power over the symbols alone, from the first grid beat to the end of the run
PYTHON ?= python3
SYMBOLS_POWER_DIR = build/signoff/symbols

.PHONY: power-symbols

power-symbols:
	signoff run signoff/srr_symbols.toml --only power -D flow=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) -j $(SIGNOFF_CORES) --out $(SYMBOLS_POWER_DIR)
	@$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; print("symbols power %.1f mW over %.0f ns" % (figures["power_mw"], figures["workload_ns"]))' $(SYMBOLS_POWER_DIR)/report.json
