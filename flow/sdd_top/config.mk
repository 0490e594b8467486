# Top level in the OpenROAD flow scripts

flow_level := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
flow_common := $(abspath $(flow_level)/../common)
project := $(abspath $(flow_level)/../..)

export PLATFORM = asap7
export DESIGN_NAME = sdd_top
export DESIGN_NICKNAME = sdd_top
export SDC_FILE = $(project)/constraints/sdd_top_grade2.func.sdc

# Libraries: RVT and LVT, timed at the slow and the fast corner
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast

# Macros: the lane partition's abstract and the SRAM banks. The banks have one
# timing view, used at both corners.
BANK_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SDD_LANE_LEF ?= $(project)/build/sdd_lane/abstract/sdd_lane.lef
export SDD_LANE_LIB_SLOW ?= $(project)/build/sdd_lane/abstract/sdd_lane_slow.lib
SDD_LANE_LIB_FAST ?= $(project)/build/sdd_lane/abstract/sdd_lane_fast.lib
export ADDITIONAL_LEFS = $(SDD_LANE_LEF) $(BANK_LEF)
export ADDITIONAL_LIBS = $(SDD_LANE_LIB_SLOW) $(BANK_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SDD_LANE_LIB_SLOW) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SDD_LANE_LIB_FAST) $(BANK_LIB)
export GDS_ALLOW_EMPTY = fake.*
SDD_LANE_GDS ?= $(project)/build/sdd_lane/final/sdd_lane.gds
export ADDITIONAL_GDS = $(SDD_LANE_GDS)

# Floorplan
# The outline below is the one for the partition's first synthesis.
# floorplan.tcl sizes the die again from the partition's LEF and the top's
# cells, places the partitions and cuts the keep-out.
export DIE_AREA = 0 0 152.55 399.33
export CORE_AREA = 1.08 1.08 151.47 398.25
export POST_FLOORPLAN_TCL = $(flow_level)/floorplan.tcl
export IO_CONSTRAINTS = $(flow_level)/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow_level)/macro_place.tcl
# macro_place.tcl and floorplan.tcl give each macro its own halo, in which no
# rows are made, so the flow adds no blockage around the macros.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(flow_level)/pdn.tcl
export POST_PDN_TCL = $(flow_level)/grid_checks.tcl
export BUMPS = $(flow_level)/bumps.toml
export PRE_FINAL_REPORT_TCL = $(flow_level)/final_report.tcl

# Routing layers: M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: one chain for each of the top's clock domains, none ending on a
# synchronizer's first stage. Every port is placed with the floorplan, so the
# flow skips its first global placement, and global_place.tcl stitches the
# chains after the timing-driven one.
export SCAN_CHAINS = lane_clk0:16 lane_clk1:17 lane_clk2:18 lane_clk3:19 core_clk:20 ring_clk:21
export SCAN_GROUPS =
export SCAN_NOT_LAST = *.meta*
export POST_GLOBAL_PLACE_TCL = $(flow_level)/global_place.tcl

# Placement
export PLACE_DENSITY = 0.60

# Timing repair at both corners, with room for the extracted wires. The
# repairs after the tree read the functional constraints with scan_en free,
# so that shift paths get hold repair too.
export REPAIR_SDC_FILE = $(project)/constraints/sdd_top_grade2.func.sdc
export REPAIR_FREE_PORTS = scan_en
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global route: the flow's own repairs are left out, and the hook repairs
# the design rules and setup and recovers power. Hold waits for the routed
# design (eco.tcl), because the global route's estimate clocked the FIFO
# rows up to 50 ps later at FF than the routed wires do, and its hold repair
# put some 300 cells on partition outputs that the routed design did not
# need. The power recovery sizes down or moves to RVT the cells of paths
# with slack to spare; the flow's own step for it stops on its power report
# with two corners.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(flow_level)/global_route.tcl

# Clock trees: the core clock's trunk and taps are built ahead of the
# builder, and the bank clocks are hung on the trunk after it, early by
# BANK_OFFSET. Taps are delayed for the bank offset up to an insertion of
# CLOCK_INSERTION_AIM and then evened out to CLOCK_SKEW_AIM, below the limits
# of 350 and 80, since routing moves both. All in ps at the slow corner.
export PRE_CTS_TCL = $(flow_level)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_level)/clock_offsets.tcl
export BANK_OFFSET = 95
# Distance in um within which a lane's bank buffers count as near the spine
# repeater, and the least lead at SS to which such a lane may be trimmed
# (clock_offsets.tcl)
export BANK_SPINE_REACH = 60
export BANK_OFFSET_LEAST = 85
# A far lane's bank clocks get a feed of their own beyond BANK_FEED_REACH um
# from the spine repeater, with a repeater every BANK_FEED_SPAN um; a near
# lane is trimmed to BANK_NEAR_MARGIN ps above the far lanes' lead at FF; and
# the core clock's centre node waits behind the cells of CLOCK_CENTRE_STAGES
# (clock_offsets.tcl)
export BANK_FEED_REACH = 150
export BANK_FEED_SPAN = 120
export BANK_NEAR_MARGIN = 6
export CLOCK_CENTRE_STAGES = BUFx4f_ASAP7_75t_L
# The aim is 325, not 330: in a build with 60 more sequencer registers in
# stripe 1, a tap stage left that stripe's latest register at 328.6 ps and
# lane 1 on the centre node. With lane 1's bank buffers off the spine net
# the centre node came about 16 ps earlier at FF, and with it every
# register, so lane 0's fed banks kept only 22.6 ps of lead once routed.
export CLOCK_INSERTION_AIM = 325
export CLOCK_SKEW_AIM = 40
