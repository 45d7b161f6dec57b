# Lane partition dbs_lane on ORFS, platform ihp-sg13g2

export DESIGN_NAME = dbs_lane
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_FLOW = $(PROJECT_ROOT)/flow/dbs_lane
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# Views
# Setup is signed off at the slow corner and hold at slow and fast, so the flow
# times both, each with the bank SRAM's own view. The SRAM's views come from
# the kit's release, because the platform's copy of its Liberty limits A_DOUT
# to 6.4e-14 pF, which stops the resizer (RSZ-0169); the kit's gives 0.064 pF.
export BANK_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(BANK_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(BANK_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib

# Synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dbs_pkg.sv \
  $(addprefix $(PROJECT_ROOT)/rtl/, dbs_clock_gate.sv dbs_reset_sync.sv dbs_sync.sv \
    dbs_sram_1p_512x64.sv dbs_sin_rom.sv) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/dbs_bank*.sv $(PROJECT_ROOT)/rtl/dbs_lane*.sv))
export SDC_FILE = $(LANE_FLOW)/dbs_lane.sdc
export SYNTH_HDL_FRONTEND = slang

# Map against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# The SDC sets its period through a variable, which the platform's parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Yosys's own generic ABC pass ahead of mapping took 500 of 530 seconds of
# synthesis here, and the mapping pass redoes its work anyway.
export SYNTH_ARGS = -noabc

# The default ABC script gives slow logic on this kit, and the area script maps
# for delay too.
export ABC_AREA = 1

# Floorplan
# The outline was derived from the synthesized area by outline.tcl and is now
# frozen at the RTL freeze's 1,609.44 x 646.38 um, which every placement and
# the accumulator change share. BAND_UTILIZATION is the standard-cell area, with
# every flop at its scan flop's area, over the core less the SRAMs.
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export BAND_UTILIZATION = 52
export DIE_AREA = 0 0 1609.440 646.380
export CORE_AREA = 10.080 11.340 1599.360 635.040

# The core sits 10 um inside the die on every side, rounded to sites and rows,
# so that cells keep clear of the boundary where the top's wires meet the pins.
export DIE_MARGIN = 10

# Tracks on the cells' grid, and the global router's layer reserves
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins are placed in the floorplan by place_pin, which the flow's own pin placer
# leaves alone. The IO cell views that the platform adds with a footprint are
# not used.
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# ABC leaves as many buffers as logic cells on this kit. They are removed here
# and the resizer adds what timing needs.
export REMOVE_ABC_BUFFERS = 1

# Scan replacement must come before the power grid, because scan_replace fails
# on this kit once the grid exists.
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan.tcl

# Halo of 10 um on every side of an SRAM, which also makes the 20 um gap
# between the two SRAMs.
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Placement
# Chains are stitched by location once the cells are placed, and each stage
# that adds cells joins their supply pins to the grid.
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/chains.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/connect.tcl

# The stage metrics take about half a minute a stage; the checks and timing
# reports of this flow stand in for them.
export SKIP_REPORT_METRICS = 1

# Clock tree
# The bank SRAMs come off the clock net for the tree (sram_clock.tcl) and go on
# an early branch after it (cts.tcl), about 0.75 ns ahead of their flops.
export PRE_CTS_TCL = $(LANE_FLOW)/sram_clock.tcl

# Liberty's fanout limit of 8 binds the clock tree too, and the root needs
# buffers along its long runs.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets count from the built tree, so the SDC is read again after it and
# timing is repaired then (cts.tcl). ORFS clears SDC_FILE after synthesis, so
# the hook gets the path under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts.tcl
export LANE_SDC = $(SDC_FILE)

# Hold is repaired with 100 ps to spare. With 50 ps, extraction after routing
# left three endpoints up to 7 ps short at sign-off. Setup is repaired with 50
# ps to spare, since sign-off's extraction left the update port's path from
# lane_upd_data[23]'s flop 0.15 ps short of its 7.0 ns budget with none.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Routing
# Every input port and every SRAM input that logic drives gets a diode beside
# its pin before global routing (antenna.tcl, from grt_pre.tcl). Antenna repair
# then runs after global and after detailed routing, as the flow does by
# default. Global routing's timing repair leaves the update ports' nets alone
# (grt_pre.tcl), and a scan input that it leaves within the hold margin gets a
# delay cell of its own after it (grt_post.tcl). Repair and antenna diodes add
# cells, which join the supply nets before the database is written.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(LANE_FLOW)/connect.tcl

# Filler cells alone. The kit's decap cells break Metal1 spacing (M1.b) beside
# some cells. The final stage joins the fillers to the supply nets.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Finishing
