# layout checks on the flow's databases, and their faults
CHECK_RESULTS ?= $(FLOW_RESULTS)
CHECK_FINAL ?= $(CHECK_RESULTS)/6_final.odb
CHECK_WORK ?= $(CURDIR)/build/checks
CHECK_OPENROAD = openroad -exit -no_splash
CHECK_INPUTS = FLOORPLAN_ODB=$(CHECK_RESULTS)/2_floorplan.odb PLACED_ODB=$(CHECK_RESULTS)/3_place.odb \
	FLOW_CONFIG=$(CURDIR)/flow/config.mk

CHECK_PLACED_FAULTS = config_routing_layer floorplan_outline floorplan_utilization \
	placed_pin_layer placed_pin_side placed_power_mesh placed_slvt placed_core \
	placed_macro_r180 placed_macro_swap placed_keep_out placed_keep_out_open \
	placed_scan_flop placed_scan_skip placed_scan_balance placed_scan_lockup placed_scan_synchronizer
CHECK_FINAL_FAULTS = final_slvt final_outline final_utilization final_scan_lockup final_scan_balance

.PHONY: final-check check-faults check-faults-placed

# the placed checks again, and the routed database
final-check:
	env $(CHECK_INPUTS) FINAL_ODB=$(CHECK_FINAL) $(CHECK_OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# the good databases pass, and each fault fails exactly the checks that its script names
check-faults: $(CHECK_WORK)/good.verdict $(patsubst %,$(CHECK_WORK)/%.verdict,$(CHECK_PLACED_FAULTS) $(CHECK_FINAL_FAULTS))
	@cat $^
	@! grep -q '^[^ ]* *FAIL' $^

# the same before routing
check-faults-placed: $(CHECK_WORK)/good_placed.verdict $(patsubst %,$(CHECK_WORK)/%.verdict,$(CHECK_PLACED_FAULTS))
	@cat $^
	@! grep -q '^[^ ]* *FAIL' $^

define check_good
	@mkdir -p $(CHECK_WORK)
	@start=$$(date +%s); \
	env $(CHECK_INPUTS) $(1) $(CHECK_OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl > $(@:.verdict=.log) 2>&1; \
	status=$$?; \
	failed=$$(awk '$$1 == "FAIL" {print $$2}' $(@:.verdict=.log) | xargs); \
	if [ $$status -eq 0 ] && [ -z "$$failed" ] && tail -n 1 $(@:.verdict=.log) | grep -q '^check_floorplan: PASS$$'; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; \
	fi; \
	printf '%-26s %-4s exit %s, failed: %s, %s s\n' $(notdir $(@:.verdict=)) $$verdict $$status "$${failed:-none}" $$(( $$(date +%s) - start )) > $@
endef

$(CHECK_WORK)/good.verdict: FORCE
	$(call check_good,FINAL_ODB=$(CHECK_FINAL))

$(CHECK_WORK)/good_placed.verdict: FORCE
	$(call check_good,)

# the fault script names the input that it replaces and the checks that must fail, and a damaged copy is kept only when it was not caught
$(CHECK_WORK)/%.verdict: tests/faults/%.tcl FORCE
	@mkdir -p $(CHECK_WORK)
	@start=$$(date +%s); \
	log=$(CHECK_WORK)/$*; \
	env $(CHECK_INPUTS) FINAL_ODB=$(CHECK_FINAL) FAULT_DIR=$(CHECK_WORK) $(CHECK_OPENROAD) $(CURDIR)/$< > $$log.fault.log 2>&1; \
	made=$$?; \
	replaces=$$(sed -n 's/^fault: replaces //p' $$log.fault.log); \
	expects=$$(sed -n 's/^fault: expects //p' $$log.fault.log | tr ' ' '\n' | sort | xargs); \
	status=none; \
	failed=; \
	if [ $$made -eq 0 ] && [ -n "$$replaces" ] && [ -n "$$expects" ]; then \
	  env $(CHECK_INPUTS) $$replaces $(CHECK_OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl > $$log.log 2>&1; \
	  status=$$?; \
	  failed=$$(awk '$$1 == "FAIL" {print $$2}' $$log.log | sort | xargs); \
	fi; \
	if [ "$$status" = 1 ] && [ "$$failed" = "$$expects" ] && tail -n 1 $$log.log | grep -q '^check_floorplan: FAIL'; then \
	  verdict=PASS; \
	  rm -f "$${replaces#*=}"; \
	else \
	  verdict=FAIL; \
	fi; \
	printf '%-26s %-4s exit %s, failed: %s, expected: %s, %s s\n' $* $$verdict $$status "$${failed:-none}" "$${expects:-none}" $$(( $$(date +%s) - start )) > $@

FORCE:
