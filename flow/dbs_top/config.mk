# Top level dbs_top on ORFS, platform ihp-sg13g2, with four dbs_lane partitions as hard macros

export DESIGN_NAME = dbs_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR := $(TOP_ROOT)/flow/dbs_top
COMMON_FLOW_DIR = $(TOP_ROOT)/flow/common

# Views
# Setup is signed off at the slow corner and hold at slow and fast, so the flow
# times both. The staging SRAM's views come from the kit's release, since the
# platform has none of the two-port SRAMs. The partition's placed abstract comes
# from its own flow.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STAGING_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
LANE_ABSTRACT_DIR ?= $(TOP_ROOT)/build/dbs_top/views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(STAGING_SRAM).lef $(LANE_ABSTRACT_DIR)/dbs_lane.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(STAGING_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(STAGING_SRAM)_slow_1p08V_125C.lib \
  $(LANE_ABSTRACT_DIR)/dbs_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(STAGING_SRAM)_fast_1p32V_m55C.lib \
  $(LANE_ABSTRACT_DIR)/dbs_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(STAGING_SRAM)_typ_1p20V_25C.lib

# Synthesis
# The partition is a black box here, so the top synthesizes before the
# partition has an abstract.
export VERILOG_FILES = $(TOP_ROOT)/rtl/dbs_pkg.sv \
  $(filter-out %/dbs_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TOP_FLOW_DIR)/dbs_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dbs_lane

# Map against the slow corner, where setup is signed off. The front end checks
# every module that it reads, the partition's too, so the bank SRAM's cell must
# be known here although the top never uses it.
BANK_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/$(STAGING_SRAM)_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(STAGING_SRAM)_slow_1p08V_125C.lib

# The SDC sets its period through a variable, which the platform's parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 8333

# The default ABC script gives slow logic on this kit. The area script maps for
# delay too, and met the period where the default missed it by over a nanosecond.
export ABC_AREA = 1

# Floorplan
# The L follows from the partition's outline (outline.tcl), the partitions and
# staging SRAMs are placed by macro_place.tcl and the ports by pins.tcl.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl

# Tracks on the cells' grid and the global router's reserves, as in the
# partition, so that its edge pins land on the top's tracks
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ABC leaves as many buffers as logic cells on this kit. They are removed here,
# where only wire-load models exist, and the resizer adds what timing needs.
export REMOVE_ABC_BUFFERS = 1

# Scan replacement must come before the power grid, because scan_replace fails
# on this kit once the grid exists.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
# The placer's routability mode estimates demand over each net's bounding box,
# which at the top spans partitions whose area has no signal tracks at all. Its
# overflow never falls there and the mode only costs time, so it is off and
# congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1

# Slew and capacitance are repaired with 20% to spare, after placement and
# again at global route. The long nets from the crossbar and the staging FIFOs
# read up to 6% over their limits once extracted after repair without margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Repair after global placement puts a long net's buffers on the straight line
# between its ends, which can fall over a partition. The nearest rows are then
# in the strip beside it, up to about 370 um away, beyond the detailed placer's
# default reach of 500 sites (240 um), so the reach is widened.
export DETAIL_PLACEMENT_ARGS = -max_displacement {800 400}

# Chains 16 to 23 are stitched by location once the cells are placed, and each
# stage that adds cells joins their supply pins to the grid.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/chains.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/connect.tcl

# Clock tree
# The staging SRAMs and the partitions come off their clock nets for the tree
# (clock_pins.tcl), which then holds the top's own flops and clock gates. After
# it, the register tree's branches are balanced, the partitions get runs of
# their own from the clock port, and the register tree and the runs are
# delayed against each other until the levels' means meet (clock_balance.tcl).
# The SRAMs then go on early branches and the scan chains are ordered by clock
# leaf (cts.tcl, scan_order.tcl).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_pins.tcl

# Liberty's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets count from the built tree, so the SDC is read again after it and
# timing is repaired then (cts.tcl). ORFS clears SDC_FILE after synthesis, so
# the hook gets the path under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export TOP_SDC = $(SDC_FILE)
export TOP_LANE_LIBS = $(LANE_ABSTRACT_DIR)/dbs_lane_slow.lib

# The partition's mean insertion at its flops and clock gates for each slew at
# its clk pin, from the sign-off extraction of its routed database
export TOP_LANE_INSERTION = $(LANE_ABSTRACT_DIR)/dbs_lane_slow.insertion

# Hold is repaired with 100 ps to spare. With 50 ps, sign-off read a scan
# stitch 30 ps short at the fast corner, 75 ps worse than the flow's own
# figure after global routing.
export HOLD_SLACK_MARGIN = 0.1

# Routing
# The partition's abstract carries no antenna figures, so its inputs and the
# gates that it drives get a diode each before global routing (antenna.tcl).
# Antenna repair then runs after global and detailed routing as the flow does
# by default, and each stage that adds cells joins them to the supply nets.
# Global route estimates with the technology LEF's resistances for Metal2 to
# Metal5 and the cuts (global_route.tcl). Its repair_design legalizes with the
# detailed placement stage's reach where its own default fails; ORFS clears
# DETAIL_PLACEMENT_ARGS for that stage, so the hook gets it under a name of its
# own.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export TOP_REPAIR_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/connect.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/connect.tcl

# Filler cells alone. The kit's decap cells break Metal1 spacing (M1.b) beside
# some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Finishing
# The GDS takes the partition's routed layout in place of its abstract.
export ADDITIONAL_GDS += $(LANE_ABSTRACT_DIR)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
