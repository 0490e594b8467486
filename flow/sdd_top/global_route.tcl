# Repairs on the globally routed top: design rules, setup and power

# The port buffers stay, since sign-off wants a buffer between every port
# and its logic and the power recovery would take some out as unneeded
source [file join [file dirname [info script]] port_buffers.tcl]
set port_buffers [concat [get_cells -quiet {input[0-9]* output[0-9]*}] [data_port_buffers]]
set_dont_touch $port_buffers

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -recover_power 100 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

unset_dont_touch $port_buffers
