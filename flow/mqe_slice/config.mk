# Cloquet-MQE slice flow settings

ifndef MQE_ROOT
MQE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export PLATFORM = asap7
export DESIGN_NAME = mqe_slice
export DESIGN_NICKNAME = mqe_slice

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 8

# Design
export VERILOG_FILES = $(filter-out $(MQE_ROOT)/rtl/mqe_top%,$(sort $(wildcard $(MQE_ROOT)/rtl/mqe_*.v)))
export VERILOG_INCLUDE_DIRS = $(MQE_ROOT)/rtl
export SDC_FILE = $(MQE_ROOT)/constraints/mqe_slice_func.sdc
include $(MQE_ROOT)/flow/mqe_slice/srams.mk
export ADDITIONAL_LEFS = $(SLICE_SRAM_LEFS)
export ADDITIONAL_LIBS = $(SLICE_SRAM_LIBS)

# Corners
# Synthesis maps at the slow corner. Repair sees slow and fast, and the SRAMs' typical
# views stand in both. The typical set serves only the timing views for the top.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow times the functional SDC with scan_en free, so that shift paths get hold repair.
export MQE_SCAN_FREE = 1

# Synthesis
# The first flavour gives the flops and clock buffers. The stock adder map and ABC's
# generic pass build slow carry chains at this period.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 914

# Floorplan
# The core is 170.1 um tall, for two quote macros and their halos. Its width follows from
# the synthesized cells (2,323 um2, with 3,905 flops), their scan swap (+285 um2), taps
# (60 um2) and the six SRAMs (7,022 um2): 9,690 um2 at 52% is 18,630 um2, or 109.5 um,
# rounded up to 109.62 (2,030 sites). The 2.16 um margin keeps the grid off the die edge,
# so that the M6 straps are the only supply pins, and puts the first row on an M4 track.
export CORE_AREA = 2.16 2.16 111.78 172.26
export DIE_AREA = 0 0 113.94 174.42
export FOOTPRINT_TCL = $(MQE_ROOT)/flow/mqe_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MQE_ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MQE_ROOT)/flow/mqe_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MQE_ROOT)/flow/common/scan_stitch.tcl

# Clock tree
# Port budgets count from the tree's mean arrival, so timing is repaired only once the tree
# exists, from the constraints read again. SDC_FILE is unset by then, hence MQE_SDC. Hold
# is repaired to 10 ps, because a block's hold reads 4 to 6 ps worse in flat timing.
export SKIP_CTS_REPAIR_TIMING = 1
# BUFx12 alone gives the shallowest tree over the slice. The stock choice, BUFx24, put
# 293 ps between the clock pin and the flops.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(MQE_ROOT)/flow/mqe_slice/clock.tcl
export POST_CTS_TCL = $(MQE_ROOT)/flow/mqe_slice/clock_repair.tcl
export MQE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Routing
# Design repair keeps 20% of the slew limit in hand, because extraction gave a long net 341 ps
# of slew where the limit is 320. The ECO stage repairs hold on the extracted wires, between
# detailed routing and fill.
export SLEW_MARGIN = 20
export PRE_FILLCELL_TCL = $(MQE_ROOT)/flow/mqe_slice/eco.tcl
