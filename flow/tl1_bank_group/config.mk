flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tl1_bank_group
export DESIGN_NICKNAME = tl1_bank_group
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(addprefix $(flow_root)/rtl/,tl1_bank_group.sv tl1_slot_mirror.sv tl1_fill_buffer.sv tl1_texel_xbar.sv tl1_data_sram.sv tl1_clock_gate.sv)
export SDC_FILE = $(flow_root)/constraints/tl1_bank_group.sdc
export SYNTH_NETLIST_FILES = $(flow_root)/build/tl1_bank_group/synth.v
export SYNTH_HIERARCHICAL = 0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# 147.84 x 208.98 um: eight macros of 16.72 x 84 um in two rows of 84 um with
# a 40 um band between them, sized for 46% utilization of the routed partition
export DIE_AREA = 0 0 147.84 208.98
export CORE_AREA = 0 0 147.84 208.98
export MACRO_PLACEMENT_TCL = $(flow_root)/flow/scripts/bank_group_macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export MACRO_PLACE_HALO = 1.5 1.5
export POST_FLOORPLAN_TCL = $(flow_root)/flow/scripts/scan_replace.tcl
export PDN_TCL = $(flow_root)/flow/scripts/bank_group_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PRE_IO_PLACEMENT_TCL = $(flow_root)/flow/scripts/bank_group_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_root)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(flow_root)/flow/scripts/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_root)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

export NUM_CORES = 8

# routing and finish
export SKIP_REPORT_METRICS = 1
