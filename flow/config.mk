# design
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FAKERAM := fakeram7_256x32 fakeram_256x64 fakeram_256x128
RTL_FILES ?= $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_SDC ?= constraints/emmet_fcc.func.sdc
export PLATFORM = asap7
export DESIGN_NAME = emmet_fcc
export DESIGN_NICKNAME = emmet_fcc
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(PROJECT_DIR)/$(file)))
export SDC_FILE = $(abspath $(PROJECT_DIR)/$(FLOW_SDC))
export ADDITIONAL_LEFS = $(foreach macro,$(FAKERAM),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FAKERAM),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The kit ships no GDS for the fakeram views: the GDS merge leaves their cells
# empty, which the platform allows (GDS_ALLOW_EMPTY = fakeram.*)

# corners and threshold voltages
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ADDER_MAP_FILE =
# -nofsm keeps every state register in the RTL's own encoding: the sign-off
# rtl check pairs netlist registers with the RTL's by name, and found the
# fill engine's three-bit state re-encoded one-hot in seven flops (run route_5)
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 909

# floorplan: an L of 198.72 x 198.72 um with a notch of 89.478 x 109.08 um in
# the north-east, 50% starting utilization (doc/floorplan.rst)
export DIE_AREA = 0 0 198.72 0 198.72 89.64 109.242 89.64 109.242 198.72 0 198.72
export CORE_AREA = 1.08 1.08 197.64 1.08 197.64 88.56 108.162 88.56 108.162 197.64 1.08 197.64
export UTILIZATION_MIN = 48
export UTILIZATION_MAX = 52
export NOTCH_SHARE_MIN = 23
export NOTCH_SHARE_MAX = 27
export NOTCH_STRIP = 12
export NOTCH_PIN_CLEARANCE = 16
export DATA_CHANNEL = 7
export TAG_CHANNEL = 8
export NORTH_STRIP = 8
export WEST_COLUMN = 4.32
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_LAYERS = $(IO_PLACER_H) $(IO_PLACER_V)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# how far the macros' halo edges in y keep off the rails (flow/macros.tcl)
export MACRO_HALO_RAIL_CLEARANCE = 0.036
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# the power grid's macro halo in y, narrower than the rows' (flow/pdn.tcl)
export MACRO_PDN_HALO_Y = 0.54
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement
# The west leg holds the line state, reorder buffer and fill engine at about
# two thirds of its free area. At 0.60 the placer spread line-state flops
# into the data channels down to the south edge, and global routing
# overflowed at the inner corner (runs place_4 and place_5). At 0.70 the
# miss table spread along the south strip and up the first two data
# channels, and its gated clocks and the way select's pair results
# overflowed the strip under banks 2 and 4 (run route_6). From one floorplan
# database of run route_7, a global route probe of the placement overflowed
# by 2,065 at 0.70, 1,143 at 0.78 and 1,376 at 0.85, with setup at -26.1,
# -12.0 and -50.7 ps on placement parasitics: at 0.78 the miss table keeps
# to the west part and the strip west of bank 4.
export PLACE_DENSITY = 0.78
# The west part is held to 80% of its sites in global placement
# (flow/place_density.tcl): at the target density alone its rows ran full
# once the tree stage and the global route's hold mending had put in their
# buffers, and the detailed router's markers gathered there (run west_1).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_density.tcl
export WEST_PART_DENSITY = 80
# The rows at the inner corner, which every route to data channel 2 passes,
# are held to 30% within 12 um of it in global placement (run route_20).
export CORNER_DENSITY = 30
export CORNER_REACH = 12
# The data row east of the inner corner is held to EAST_CHANNEL_DENSITY
# percent in global placement (flow/place_density.tcl).
export EAST_CHANNEL_DENSITY = 25
# The strip along the south edge below the data row is held to
# SOUTH_STRIP_DENSITY percent in global placement (flow/place_density.tcl).
export SOUTH_STRIP_DENSITY = 50
# The notch strip's share for global placement, in percent (0 for none,
# flow/place_density.tcl, run strip_3).
export NOTCH_STRIP_DENSITY ?= 0
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_supply.tcl
export SCAN_CHAINS = 8
export SCAN_REGISTER_CHAINS = 7
export SCAN_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_FREE = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
# Leaves are BUFx12f clusters within 20 um, of 8 flops at most under the
# fanout limit that flow/cts_pre.tcl sets for the tree. The root and the
# branches take BUFx24, BUFx16f and BUFx12f, with a repeater at least every
# 60 um: the repeaters took the registers' spread at the slow corner from
# 106 to 93 ps on placement parasitics (run clock_1). Every clock gate is
# an ICGx5. The builder puts the clock gates on a tree of their own and the
# free registers on a second one, and then pads every branch with BUFx24
# delay buffers up to the slowest branch (35 on clk in run route_10). This
# build ignores -balance_levels (CTS-0132) and -delay_buffer_derate, whose
# values 0 and 0.5 gave route_10's tree bit for bit, and -no_insertion_delay
# doubled the registers' spread (run clock_2). flow/cts_post.tcl takes out
# the delay buffers that only make registers late (17 of 35, run clock_3),
# and first sets every buffer and gate of the tree of clk to SLVT (run
# clock_5), so the macros' buffers are SLVT too.
# The builder's branch points are not kept off the macros
# (-no_obstruction_aware): kept off, a point that fell on the data row went
# to the row's edge, and under the record register's gate a branch of 22
# registers at y 58 to 125 um was driven from y 2 um (run route_23). Points
# on a macro go to the nearest free row when the tree is legalized, and
# flow/cts_post.tcl moves a branch buffer far from its loads to them. On
# route_23's placement the registers' spread at SS on clock wires scaled to
# the extraction fell from 113 to 96 ps, and the tree's hold repair put in
# 1,458 buffers against 2,723.
# The builder's own non-default rule is left off, since repair_timing can
# stop with ODB-0445 on it, and flow/cts_post.tcl puts one on the trunk
# after repair.
export CTS_GATE_CELL = ICGx5_ASAP7_75t_L
export CTS_LEAF_FANOUT = 8
export CTS_MACRO_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
	-sink_clustering_buffer BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
	-buf_list "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
	-distance_between_buffers 60 -balance_levels -repair_clock_nets -apply_ndr none -no_obstruction_aware
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_PATH = $(SDC_FILE)
# The tree's hold repair keeps 10 ps. At 15 ps (run route_10b) it reached
# its bound of 8% of the instances in buffers (4,002; RSZ-0060) with one
# scan input 5.8 ps short, against 1,557 buffers at 10 ps in run route_9.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 10
export SETUP_REPAIR_ITERATIONS ?= 1000
export HOLD_REPAIR_ITERATIONS ?= 3000
export SKIP_LAST_GASP = 1
# The tree stage repairs setup on placement parasitics, which read the worst
# paths 60 to 70 ps better than the global route does once the tree stands
# (run route_9: +0.3 ps after the tree, -66.1 ps at global route, with no
# overflow), so its repair aims 40 ps above zero.
export SETUP_SLACK_MARGIN ?= 40
export CLOCK_PORT_WINDOW = 30

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing is the project's own step (flow/global_route.tcl, run by
# flow/flow.mk before the flow's route target). Detailed routing starts only
# from a global route with no overflow and setup within 5% of the period
# (flow/route_gate.sh). In run route_9 the router's count fell from 43,377
# after iteration 0 to 570 after iteration 12 and then stalled (543, 529,
# 528 in iterations 13 to 15, each slower than the last): about 265 of the
# rest are M4 accesses to fakeram pins that overlap the view's M4
# obstruction, which did not fall from iteration 5 on, and an M4 obstruction
# outside the pin edges only turned them into shorts with it. The router
# therefore stopped after iteration 12 up to run route_12. With the
# clock trunk's rule at the layers' own width (run route_13) the count was
# still falling at iteration 12 (85, 44, 18, 8 after iterations 9 to 12,
# each under 35 s), so the router now runs up to iteration 30; it ends
# earlier when the count reaches zero.
export DETAILED_ROUTE_END_ITERATION ?= 30
# Repair on the global route's parasitics (flow/global_route.tcl): setup at
# the slow corner, then hold at the fast corner. In run route_9 the worst
# path lost 101 ps from the global route to the extraction: the extracted
# resistance of its nets was a median 1.36 times, and their capacitance
# 1.19 times, the platform's layer values over their routed length
# (scripts/analysis/layer_rc_ratio.py), as the pins' access vias and the
# dense routing's coupling are not in those values. The setup repair
# therefore aims 50 ps above zero. The layer values scaled by those ratios,
# at every stage (run route_10a), made the tree's leaf wires slower, its
# hold repair put in 3,886 buffers without closing, and the global route
# overflowed by 3,349.
# Hold at the fast corner fell from +10.0 ps after the tree to -22.7 ps on
# the extracted wires at the record macros' write data (run route_9), whose
# clock arrives up to 63 ps after the registers' mean: the global route's
# hold repair keeps GRT_HOLD_MARGIN on its own parasitics, with its buffers
# bounded at 2% of the instances.
export GRT_REPAIR ?= 1
export GRT_SETUP_MARGIN = 50
export GRT_HOLD_MARGIN = 15
# slew repair margin in percent (flow/global_route.tcl)
export GRT_SLEW_MARGIN = 25
# The slew repair times the wires with the platform's layer values scaled
# by these ratios of extracted to estimated resistance and capacitance
# (layer, resistance, capacitance), the medians over run route_18's routed
# nets of 30 um and more (scripts/analysis/layer_rc_ratio.py).
export GRT_SLEW_RC_RATIOS = M2 0.98 1.05 M3 1.72 1.19 M4 1.64 1.17 M5 1.30 1.22 M6 1.27 1.11 M7 1.31 1.32
# fanout limit of the global route's repair (flow/global_route.tcl)
export GRT_MAX_FANOUT = 64
# fanout limit of the scan enable tree (flow/scan_repair.tcl)
export SCAN_ENABLE_FANOUT = 24
export GRT_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# ECO stage
# the ECO stage on the routed database (flow/eco_route.tcl), before the fill
# cells: threshold-voltage swaps for setup at the slow corner, then for hold,
# then for slew
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco_route.tcl
# The stage swaps cells between the flavours of one footprint by odb, so no
# wire changes. The resizer's swaps went through the global router, which
# dropped the wires of 1,070 nets (runs eco_3 and eco_4).
export ECO_FLAVOURS = R L SL
# run route_14's sixth pass still gained 19.9 ps of TNS and left -0.8 ps
export ECO_SETUP_PASSES ?= 12
export ECO_HOLD_PASSES ?= 4
export ECO_SLEW_PASSES ?= 4
# endpoints short of the margin whose worst path a pass walks, in each path
# group
export ECO_PATHS = 2000
# slack (ps) that the setup passes at the slow corner and the hold passes
# at every corner aim for: at 0 the stage left route_24 at +1.3 ps of setup
# and +3.0 ps of hold, with faster flavours free on the worst setup path
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 8
# the specification's bound on the fastest flavour's share of the cells
export ECO_FASTEST_PERCENT = 32
# hold slack (ps) that a cell keeps at every corner to be made faster, and
# setup slack at the slow corner to be made slower
export ECO_SETUP_HOLD_ROOM = 5
export ECO_HOLD_SETUP_ROOM = 20
# the notch revision's setup repair (flow/notch.tcl)
export ECO_TNS_PERCENT = $(TNS_END_PERCENT)

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_post.tcl
