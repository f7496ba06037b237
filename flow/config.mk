# OpenROAD-flow-scripts settings for vsd on ASAP7

VSD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME = vsd
export DESIGN_NICKNAME = vsd
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(VSD_ROOT)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS ?= $(VSD_ROOT)/rtl
export SDC_FILE = $(VSD_ROOT)/constraints/vsd_func.sdc
export VSD_SCAN_FREE = 1

# Macros
# The kit gives these macros a typical view only, so both corners read the same file.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# RVT is loaded for leakage recovery after the tree only (flow/vt_recover.tcl), so synthesis
# keeps to LVT and SLVT.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vsd_icg
export SYNTH_SCRIPT = $(VSD_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 16384
export ADDER_MAP_FILE =
export ABC_AREA = 0
export VSD_ICG_MAP = $(VSD_ROOT)/flow/vsd_icg_map.v
export VSD_ICG_CELL = ICGx1_ASAP7_75t_L
export VSD_ICG_MIN_FLOPS = 4
export VSD_SYNTH_DONT_USE = *_ASAP7_75t_SL *_ASAP7_75t_R

# Floorplan
export VSD_CORE_UTILIZATION = 54
export VSD_CORE_MARGIN = 2.16
# Outline fixed at RTL freeze (fa94c73), where flow/outline.tcl gave these from the synthesized
# area at 54%. Without them it sizes the core afresh from each synthesis.
export DIE_AREA = 0 0 220.860 110.430
export CORE_AREA = 2.160 2.160 218.700 108.270
export PRE_FLOORPLAN_TCL = $(VSD_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(VSD_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(VSD_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export TAPCELL_TCL = $(VSD_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(VSD_ROOT)/flow/pdn.tcl

# Placement
# Port buffers and repair cells come without supply connections, so each stage connects them.
# The scan chains are stitched once the flops have their places.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(VSD_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(VSD_ROOT)/flow/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(VSD_ROOT)/flow/supply_connect.tcl
export GPL_TIMING_DRIVEN = 1
# Repair keeps 20% below the slew limit and 10% below the load limit, since routed wires come out
# longer than their estimates: with 10%, 11 pins were still over the slew limit (runs/s03).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export GPL_ROUTABILITY_DRIVEN = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree
# Repair waits for the POST_CTS hook, which reads the constraints again once the tree exists.
export PRE_CTS_TCL = $(VSD_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(VSD_ROOT)/flow/cts_post.tcl
export VSD_FUNC_SDC = $(VSD_ROOT)/constraints/vsd_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export VSD_VT_RECOVER = $(VSD_ROOT)/flow/vt_recover.tcl
# The builder balances the gated branches by their insertion delay, with delay buffers on the
# shallow branches (runs/r11).
# Leaf clusters and balancing delays take smaller buffers. With BUFx12 alone, 2,662 tree
# buffers and 128 delay buffers cost 2.9 of the 8.7 mW of the position-only run (runs/r11).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
# The macros' 50 ps input hold is in their view, so the margin covers only the step from
# placement estimates to extracted wires at the fast corner. Global route repairs hold again
# with the same margin. At 10 ps, 10,208 of the 11,401 endpoints inside the margin at FF were
# scan inputs, whose short local wires change little from estimate to extraction, and repair
# stopped at its buffer limit (runs/r10).
export HOLD_SLACK_MARGIN = 5

# Global route
# ASAP7 has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(VSD_ROOT)/flow/final_pre.tcl

# ECO
# The stage swaps threshold-voltage twins. With VSD_ECO_ROUTE = 1 it also mends clock slew,
# repairs slew, setup and hold in both modes and routes again, and with VSD_ECO_PORT_SKEW = 1 it
# first moves late port registers up their clock branches. Routing only the changed nets did
# not converge on this block (r17, r18 in runs/r17_eco_routing.rst), so VSD_ECO_ROUTE_ALL = 1
# routes every signal net again from its guide, as the routing stage does. Swaps on the new
# wires end the stage.
export VSD_ECO_ROUTE = 1
export VSD_ECO_ROUTE_ALL = 1
export VSD_ECO_PORT_SKEW = 1
export VSD_SHIFT_SDC = $(VSD_ROOT)/constraints/vsd_shift.sdc
