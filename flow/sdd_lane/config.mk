# Lane partition in the OpenROAD flow scripts

flow_level := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
flow_common := $(abspath $(flow_level)/../common)
project := $(abspath $(flow_level)/../..)

export PLATFORM = asap7
export DESIGN_NAME = sdd_lane
export DESIGN_NICKNAME = sdd_lane
export SDC_FILE = $(project)/constraints/sdd_lane_grade2.func.sdc

# Libraries: RVT and LVT, timed at the slow and the fast corner
export ASAP7_USE_VT ?= RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan. The outline of release 1.1 (84.458 x 84.62 um, 7,146.8 um2), sized
# then at 58% utilization, is kept for both speed grades, so that the top's
# floorplan and pins stay; the core may fill up to 62%.
export CORE_UTILIZATION = 58
export KEPT_CORE_SIZE = 82.458 82.62
export KEPT_CORE_MAX_UTILIZATION = 62
# Pins of release 1.1 too, which the top's pins face (released_pins.py)
export KEPT_PINS_DEF = $(project)/signoff/released/sdd_lane_1.1.def
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1
export POST_FLOORPLAN_TCL = $(flow_level)/floorplan.tcl
export IO_CONSTRAINTS = $(flow_level)/pins.tcl
export PDN_TCL = $(flow_level)/pdn.tcl
export POST_PDN_TCL = $(flow_common)/check_grid.tcl

# Routing layers; the top reaches the supply pins on M6 from M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan: four chains in the lane clock's domain, with the decision registers,
# which are clocked late, kept together in each chain
export SCAN_CHAINS = lane_clk:0 lane_clk:1 lane_clk:2 lane_clk:3
export SCAN_GROUPS = *dec_winner* *dec_competitor* *dec_difference*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_common)/scan_stitch.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10

# Timing repair at both corners, with margins for the extracted wires. The
# repairs after the tree read the functional constraints with scan_en free,
# so that the shift paths get hold repair too.
export REPAIR_SDC_FILE = $(project)/constraints/sdd_lane_grade2.func.sdc
export REPAIR_FREE_PORTS = scan_en
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock tree, balanced within the skew limit. Four buffers ahead of each
# engine's decision gate then clock the decision registers late.
export PRE_CTS_TCL = $(flow_common)/clock_wires.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_common)/post_cts.tcl
export OFFSET_GATES = *u_gate_decision.u_icg
export OFFSET_CELL = BUFx2_ASAP7_75t_R
export OFFSET_STAGES = 4
