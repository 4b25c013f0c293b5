flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
partition := $(flow_root)/build/tl1_bank_group/views

export DESIGN_NAME = tl1_top
export DESIGN_NICKNAME = tl1_top
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(flow_root)/rtl/*.sv))
export SDC_FILE = $(flow_root)/constraints/tl1_top.sdc
export SYNTH_NETLIST_FILES = $(flow_root)/build/tl1_top/synth.v
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(partition)/tl1_bank_group.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(partition)/tl1_bank_group_slow.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(partition)/tl1_bank_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(partition)/tl1_bank_group_fast.lib

# floorplan
# An L of 629.6 x 393.5 um whose northeast 251.8 x 157.4 um is left to the
# texture filter. The die is that polygon, so rows, cells and wires stay out
# of the notch.
export DIE_AREA = 0 0 629.6 0 629.6 236.1 377.8 236.1 377.8 393.5 0 393.5
export CORE_AREA = 0 0 629.6 0 629.6 236.1 377.8 236.1 377.8 393.5 0 393.5
export MACRO_PLACEMENT_TCL = $(flow_root)/flow/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(flow_root)/flow/scripts/scan_replace.tcl
export PDN_TCL = $(flow_root)/flow/scripts/top_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PRE_IO_PLACEMENT_TCL = $(flow_root)/flow/scripts/top_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_root)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(flow_root)/flow/scripts/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_root)/flow/scripts/post_cts.tcl
# Hold is repaired before routing only where it misses by more than 40 ps,
# and to 12 ps on the routed database, where the wires are known. With a
# margin of 5 ps at both, the routed top held 8,236 hold buffers (top run
# 33); with -40 and 5 ps, 4,883 (top run 37). In top run 71 the request
# inputs left the routed repair at 5 ps, came out of its rerouting at
# 1.2 ps and read -3.0 ps at sign-off, so the routed repair aims 12 ps. The
# repair had also made the inputs' shared buffers delay cells, which left
# the paths from the same inputs to the ready logic 6.8 ps of setup, so it
# first pads hold with the setup margin kept in hand (top run 73 left two
# ends at -6 ps that way), then repairs the rest as before.
export HOLD_SLACK_MARGIN = -40
export ECO_HOLD_SLACK_MARGIN = 12
export ECO_HOLD_SETUP_MARGIN = 20
# Setup is repaired to 20 ps, since the aim at sign-off is 2% of the period
# (22 ps), and sign-off's extraction read the routed top's setup 5 ps higher
# than the flow's own extraction did (top run 29: +29.7 ps at sign-off
# against +24.6 ps in the repair stage).
export SETUP_SLACK_MARGIN = 20

export NUM_CORES = 8

# routing and finish
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS = $(flow_root)/build/tl1_bank_group/final.gds
export PRE_FINAL_REPORT_TCL = $(flow_root)/flow/scripts/top_final_report.tcl
