export DESIGN_NAME = daman_acl
export PLATFORM    = asap7

FLOW_DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DESIGN_DIR)/../..)
FLOW_COMMON_DIR := $(PROJECT_ROOT)/flow/common

# SOURCES
# The partition is a hardened block: like the SRAMs, it comes from its Liberty view alone.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/daman_acl_pkg.sv \
                       $(PROJECT_ROOT)/rtl/sync_2ff.sv \
                       $(PROJECT_ROOT)/rtl/reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/sram_2048x39.sv \
                       $(PROJECT_ROOT)/rtl/apb_slave.sv \
                       $(PROJECT_ROOT)/rtl/daman_regs.sv \
                       $(PROJECT_ROOT)/rtl/daman_range.sv \
                       $(PROJECT_ROOT)/rtl/daman_vlan.sv \
                       $(PROJECT_ROOT)/rtl/daman_key.sv \
                       $(PROJECT_ROOT)/rtl/daman_merge.sv \
                       $(PROJECT_ROOT)/rtl/daman_rewrite.sv \
                       $(PROJECT_ROOT)/rtl/daman_acl.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DESIGN_DIR)/flow.sdc

# MACROS AND THE PARTITION
# The partition's abstract is the routed partition's (make acl_lookup-abstract); the one that
# flow.mk writes from the partition's clock-tree database serves only to start early.
export PARTITION_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/acl_lookup/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PARTITION_ABSTRACT)/acl_lookup.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PARTITION_ABSTRACT)/acl_lookup_slow.lib
# The routed partition's final layout, after its ECO stage, is merged into the top's GDS.
export PARTITION_GDS ?= $(PROJECT_ROOT)/build/flow/acl_lookup/results/asap7/acl_lookup/eco2/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# CORNERS AND LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT; RVT and SLVT are there for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(PARTITION_ABSTRACT)/acl_lookup_fast.lib

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_COMMON_DIR)/synth.tcl
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_EXCLUDED_VT = R SL
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# The die follows from the partition's outline; the shared script then swaps in scan flops.
export PRE_FLOORPLAN_TCL = $(FLOW_DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl

# MACROS, TAPS AND POWER
# A row halo of 5 um in y leaves no rows in the channel between stacked partitions.
export MACRO_PLACEMENT_TCL = $(FLOW_DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 5.0
export PDN_TCL = $(FLOW_DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DESIGN_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DESIGN_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DESIGN_DIR)/scan.tcl
# Spare clusters as in the partition, 23 from the 13,559 movable cells at global placement.
# Six more serve the next release's ECO, four along the output header registers and two beside
# the action table's read data. The 29 clusters hold 348 cells, 1.5% of the routed cells
# (22,981 in run s05).
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/spares.tcl
export SPARE_LOGIC_PER_CLUSTER = 600
export SPARE_NEAR_REGISTERS = out_hdr* out_valid*
export SPARE_NEAR_REGISTER_CLUSTERS = 4
export SPARE_NEAR_PINS = u_action_table.u_macro/rd_out*
export SPARE_NEAR_PIN_CLUSTERS = 2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.40

# CLOCK TREE
# The SRAMs and partitions get their clock branches and timing is repaired in the post-tree
# hook, once the port budgets count from the built tree. Each copy's clk pin is timed so that
# its rank 5 and rank 9 registers sit between the top's key and hit registers of its crossings
# at SS and FF (clock_branches.tcl), from the built tree and the partition's own insertion at
# both corners, which make acl_lookup-abstract measures on the routed partition.
export PRE_CTS_TCL = $(FLOW_DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DAMAN_ACL_SDC = $(SDC_FILE)
export DAMAN_ACL_PARTITION_INSERTION ?= $(PARTITION_ABSTRACT)/acl_lookup_insertion.tsv
# Port registers more than this (ps) before or after the register mean at SS, on the placement's
# parasitics after the tree, are moved nearer it (port_balance.tcl), against sign-off's 44.4 ps.
export DAMAN_ACL_PORT_BALANCE ?= 20
# Registers further than this from their leaf driver (um) get a leaf buffer of their own.
export DAMAN_ACL_LEAF_REACH ?= 45
# Repair leaves 20 ps of hold, and the flow's SDC asks 30 ps more at the header inputs. At 15 ps
# (run t04a) the routed top missed hold by 20.2 ps at FF on 19 header registers fed from
# in_hdr, which global route had met by +9 ps, and by 3.1 ps at SS on the action SRAM's
# address. At 40 ps everywhere (t05a) the tree's repair ran out of buffers (RSZ-0060 at 10,196),
# since every scan link is a bare-wire hold path.
export HOLD_SLACK_MARGIN = 20
# The routed top of t04a had 31 pins over the 320 ps slew limit at SS (worst 392 ps) after
# repair at global route with no margin.
export SLEW_MARGIN = 25
export SETUP_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DESIGN_DIR)/pre_grt.tcl
# Design repair once more after the hold buffers, as in the partition: one data pin of run t05
# ended at 338 ps against 320 ps at SS after repair at a 25% margin.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON_DIR)/post_grt.tcl
export POST_GRT_SLEW_MARGIN = 35
export POST_GRT_CAP_MARGIN = 10
# Two header registers of run t06b each sat at the end of a 158 um M5 net from one BUFx3:
# 180 ps in global route's estimate, 352 and 328 ps extracted, against 320 ps.
export POST_GRT_MAX_WIRE_LENGTH = 120

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DESIGN_DIR)/final_report.tcl
