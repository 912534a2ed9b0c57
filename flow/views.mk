# hand-off views from the routed database into build/views
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_RUN = $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

.PHONY: views views-gds views-lef views-netlist views-spef views-liberty views-sdc power-sources

views: views-gds views-lef views-netlist views-spef views-liberty views-sdc

views-gds:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/srr.gds

views-lef:
	$(VIEWS_RUN) VIEWS_STEP=lef RUN_LOG_NAME_STEM=views_lef

views-netlist:
	$(VIEWS_RUN) VIEWS_STEP=netlist RUN_LOG_NAME_STEM=views_netlist

views-spef:
	$(VIEWS_RUN) VIEWS_STEP=spef RUN_LOG_NAME_STEM=views_spef

# one session a corner, since a session with both gives the fast view the slow clock-to-output delays
views-liberty: $(if $(filter extract,$(VIEWS_PARASITICS)),views-spef)
	$(VIEWS_RUN) VIEWS_STEP=liberty VIEWS_CORNER=slow RUN_LOG_NAME_STEM=views_liberty_slow
	$(VIEWS_RUN) VIEWS_STEP=liberty VIEWS_CORNER=fast RUN_LOG_NAME_STEM=views_liberty_fast

views-sdc:
	mkdir -p $(VIEWS_DIR)
	cp constraints/srr_func.sdc constraints/srr_shift.sdc $(VIEWS_DIR)/

# feed points for sign-off's drop analysis, written into signoff/srr.toml
power-sources:
	SOURCES_ODB=$(abspath $(VIEWS_ODB)) SOURCES_TOML=$(CURDIR)/signoff/srr.toml \
	openroad -exit -no_splash $(CURDIR)/scripts/power_sources.tcl
