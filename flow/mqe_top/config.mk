# Cloquet-MQE top level flow settings

ifndef MQE_ROOT
MQE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export PLATFORM = asap7
export DESIGN_NAME = mqe_top
export DESIGN_NICKNAME = mqe_top

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 8

# Design
# The slices are hardened blocks, so their RTL stays out and their views stand in.
export VERILOG_FILES = $(filter-out $(MQE_ROOT)/rtl/mqe_slice%,$(sort $(wildcard $(MQE_ROOT)/rtl/mqe_*.v)))
export VERILOG_INCLUDE_DIRS = $(MQE_ROOT)/rtl
export SDC_FILE = $(MQE_ROOT)/constraints/mqe_top_func.sdc
export MQE_SDC = $(SDC_FILE)

# Macros
# make slice-views writes the slice's LEF and one Liberty view a corner into SLICE_VIEWS.
export SLICE_VIEWS ?= $(MQE_ROOT)/build/mqe_slice/views
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
	$(SLICE_VIEWS)/mqe_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/mqe_slice_slow.lib
# The slice's own SRAM views time it alone for its earliest outputs (earliest.tcl).
include $(MQE_ROOT)/flow/mqe_slice/srams.mk
export SLICE_SRAM_LIBS
# The final GDS takes in the routed slice's own.
export SLICE_GDS ?= $(MQE_ROOT)/build/mqe_slice/results/asap7/mqe_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# Corners
# Synthesis maps at the slow corner. Repair sees slow and fast, with the slice's view of
# each corner and the SRAMs' typical views in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/mqe_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/mqe_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/mqe_slice_typical.lib
export LAYER_PARASITICS_FILE = $(MQE_ROOT)/flow/mqe_top/layer_rc.tcl

# The flow times the functional SDC with scan_en free, so that shift paths get hold repair.
export MQE_SCAN_FREE = 1

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 914

# Floorplan
# outline.tcl sets the L-shaped die from the slice's LEF before the floorplan starts.
export PRE_FLOORPLAN_TCL = $(MQE_ROOT)/flow/mqe_top/outline.tcl
export FOOTPRINT_TCL = $(MQE_ROOT)/flow/mqe_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MQE_ROOT)/flow/common/scan_swap.tcl
# The scan swap replaces every flop, and the tap cells take their places in the channel,
# so the boundary registers are placed after both.
export POST_TAPCELL_TCL = $(MQE_ROOT)/flow/mqe_top/boundary.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MQE_ROOT)/flow/mqe_top/pdn.tcl
export POST_PDN_TCL = $(MQE_ROOT)/flow/mqe_top/edge_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top logic has room above the corner, and a lower density spreads it there.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MQE_ROOT)/flow/mqe_top/place.tcl
export PRE_RESIZE_TCL = $(MQE_ROOT)/flow/mqe_top/release.tcl
# Each net reaches the foot of one channel between the south slices at most (feet.tcl).
export POST_RESIZE_TCL = $(MQE_ROOT)/flow/mqe_top/feet_place.tcl

# Clock tree
# clock.tcl takes the slices and SRAMs off core_clk, so that the tree builder makes the
# register tree alone. clock_tree.tcl then lays the trunk and the SRAM branches, and
# repairs timing from the constraints read again, since port budgets count from the tree's
# mean arrival. SDC_FILE is unset by then, hence MQE_SDC.
export PRE_CTS_TCL = $(MQE_ROOT)/flow/mqe_top/clock.tcl
export POST_CTS_TCL = $(MQE_ROOT)/flow/mqe_top/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Paths into the slices are timed against their Liberty views, which read hold up to
# 6 ps better than flat timing, so hold is repaired to 15 ps.
export HOLD_SLACK_MARGIN = 15

# Routing
# Timing repair after the tree may join two channel feet again: global_route.tcl parts them.
# Hold repair after global routing holds the inputs against the reference register of both
# levels, which flat timing takes (port_reference.tcl); the post step restores the delays.
export PRE_GLOBAL_ROUTE_TCL = $(MQE_ROOT)/flow/mqe_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MQE_ROOT)/flow/mqe_top/global_route_post.tcl
# Design repair keeps half of the slew limit in hand. Global routing weighs each net's
# resistance, yet it laid two 142 um nets from u_slice2 to its port registers on M3, where
# the global route's parasitics read 186 ps of slew at SS and the extracted wires 339 ps,
# against 320 (commit cd02738). The ECO stage trims the clock and hold on the extracted
# wires by threshold flavour, between detailed routing and fill, and routes nothing again.
export SLEW_MARGIN = 50
export ENABLE_RESISTANCE_AWARE = 1
export PRE_FILLCELL_TCL = $(MQE_ROOT)/flow/mqe_top/eco.tcl

# Final
# final.tcl checks the kept chains' supply pins and keeps the outline's obstructions.
export PRE_FINAL_REPORT_TCL = $(MQE_ROOT)/flow/mqe_top/final.tcl
