export DESIGN_NAME = srr
export DESIGN_NICKNAME = srr
export PLATFORM = asap7

SRR_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
export SRR_HOME

# sources as design.json lists them
ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(addprefix $(SRR_HOME)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SRR_HOME)/design.json))
endif
export VERILOG_FILES
export SDC_FILE = $(SRR_HOME)/flow/srr.sdc

# synthesis, with the period given here because the flow's sdc only sources the functional one
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# register clock gates: a set of flip-flops with one clock and one enable gets a gate from this many flops up, since
# below it the tree's extra sink and the gate's area outweigh the multiplexers that it saves
export SYNTH_SCRIPT = $(SRR_HOME)/flow/synth.tcl
export SRR_GATE_MIN_FLOPS ?= 8

# yosys maps every flop to DFFHQx4 unless it is barred, and that cell has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis maps to LVT alone, and SLVT enters only by timing repair, which sees both flavours through the corners
override export LIB_FILES = $(subst PLACEHOLDER,L,$(WC_NLDM_LIB_FILES_T)) $(SRR_MACRO_LIBS)

# macros
SRR_MACROS = fakeram7_2048x39 fakeram7_256x256
SRR_MACRO_LIBS = $(foreach macro,$(SRR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRR_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(SRR_MACRO_LIBS)

# repair corners. hold is repaired at tt too, since sign-off judges it there and the fast corner does not bound it
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRR_MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRR_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRR_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 10

# floorplan
# orfs sizes a first outline of its own, which floorplan.tcl replaces
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.8
export FOOTPRINT_TCL = $(SRR_HOME)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SRR_HOME)/flow/scan_swap.tcl
# floorplan.tcl places every macro, so the macro placer finds them all fixed
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SRR_HOME)/flow/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement, denser than the stock 0.60, because cells fill only a quarter of the free core and the datapath cones must stay short
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(SRR_HOME)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SRR_HOME)/flow/post_place.tcl

# buffering for slew aims 10% under each limit: on R7b four pins of one 78-load net, within the 0.32 ns limit at SS
# (0.293 ns), read 0.3206 ns at FF after routing
export SLEW_MARGIN = 10

# clock tree
# slvt buffers and clusters of up to 30 sinks within 60 um keep the insertion delay under 350 ps at ss, which lvt buffers missed by 50 ps
export PRE_CTS_TCL = $(SRR_HOME)/flow/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets \
	-buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SRR_HOME)/flow/cts_post.tcl

# final report: drop is judged by sign-off with the parent's feed points, so the flow's own analysis, which stops on M8 and M9 without resistance, is left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
