export DESIGN_NAME = acl_lookup
export PLATFORM    = asap7

FLOW_DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DESIGN_DIR)/../..)
FLOW_COMMON_DIR := $(PROJECT_ROOT)/flow/common

# SOURCES
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/daman_acl_pkg.sv \
                       $(PROJECT_ROOT)/rtl/sram_64x256.sv \
                       $(PROJECT_ROOT)/rtl/acl_way_compare.sv \
                       $(PROJECT_ROOT)/rtl/acl_best_way.sv \
                       $(PROJECT_ROOT)/rtl/acl_lookup.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DESIGN_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CORNERS AND LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT; RVT and SLVT are there for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the abstract's typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_COMMON_DIR)/synth.tcl
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_EXCLUDED_VT = R SL
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L ENA:CLK:GCLK
# Below eight flops an enable mux per flop costs less area than a gate and its clock branch.
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# Synthesis gave 1,037 um2 of cells, 1,114 um2 once the 1,050 flops are scan flops. With
# eleven 33.25 x 46.8 um macros (17,117 um2) that fills 32,555 um2 at the 56% start, which at
# 1.6:1 is 142.6 x 228.2 um, here 2,641 sites by 845 rows (142.614 x 228.15 um, 56.0%). One
# row height is left free at the south and north edges, because pdngen drops the vias of a
# rail that lies half outside the die.
export DIE_AREA  = 0 0 142.614 228.69
export CORE_AREA = 0 0.27 142.614 228.42
export POST_FLOORPLAN_TCL = $(FLOW_DESIGN_DIR)/floorplan.tcl

# MACROS, TAPS AND POWER
export MACRO_PLACEMENT_TCL = $(FLOW_DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl
# Spare clusters follow global placement, and spares.tcl joins the supplies after them. One
# cluster of eleven spares and a tie goes with every 600 movable cells, so the 9,012 at global
# placement give 15 clusters and 180 cells, 1.4% of the routed cells (12,371 in run s05).
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/spares.tcl
export SPARE_LOGIC_PER_CLUSTER = 600
# Clusters stay 10 um from the macros, out of the compare channel: with four clusters there the
# key nets detoured at global route, to -197 ps against -20 ps without spares (run p11).
export SPARE_MACRO_KEEPOUT = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(FLOW_COMMON_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/place_report.tcl

# CLOCK TREE
# Timing is repaired in the post-tree hook, once the macros hang on the register tree and the
# port budgets count from the built tree.
export PRE_CTS_TCL = $(FLOW_DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold inside the partition reads 4 to 6 ps worse in flat timing than alone, and the routed
# clock branch of the channel macros came out 25 ps later at FF than the tree's estimate
# (run p03b: -15.4 ps on 17 write-data pins after repair at 10 ps), so repair leaves 25 ps.
export HOLD_SLACK_MARGIN = 25
# The routed key-to-compare path lost 10 ps against global route (run p03b: -9.5 ps).
export SETUP_SLACK_MARGIN = 15
# Two pins ended 2% over the 320 ps slew limit at SS after routing (run p03b).
export SLEW_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DESIGN_DIR)/pre_grt.tcl
# No design repair after the hold buffers here, unlike the top (flow/common/post_grt.tcl): in
# the compare channel its 243 buffers and the incremental global route after them (run p05b)
# left 12 slews over the limit at global route (worst 552 ps) and setup at -18.6 ps from
# +21.3 ps before legalization, worse than the nine routed slews that it was to mend (p04b).
# At no margin (run p09a) it left 20 slews at global route and 13 routed, against p08c's 3.
# After detailed route, the rail ladders' pieces over macros are cut (an ECO on the routed
# database; see rail_ladders.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DESIGN_DIR)/ladder_trim.tcl
