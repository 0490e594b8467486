# Top, functional mode, @GRADE@ (ps, fF)

# Core clock, from the reference PLL beside the block
create_clock -name core_clk -period @CORE_PERIOD@ [get_ports core_clk]
set_clock_uncertainty -setup @CORE_SETUP@ [get_clocks core_clk]

# Lane clocks, each forwarded with its lane's symbols
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period @LANE_PERIOD@ [get_ports lane_clk$lane]
  set_clock_uncertainty -setup @LANE_SETUP@ [get_clocks lane_clk$lane]
}

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their delays take twice
# the derate of the cells, and their setup and hold times grow by a tenth.
set register_files [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
set_timing_derate -early 1.10 -cell_check $register_files
set_timing_derate -late 1.10 -cell_check $register_files

# Scan enable is held low in the functional mode, so the shift paths through
# the scan flops' SI pins and the clock gates' SE pins are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Neighbouring cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane ports, against each lane's mean clock arrival. The scan chains of the
# lane's partition (4l to 4l+3) and of its own domain (16+l) are on its clock.
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane_clk$lane]
  set chains [list [expr {4 * $lane}] [expr {4 * $lane + 1}] [expr {4 * $lane + 2}] [expr {4 * $lane + 3}] [expr {16 + $lane}]]
  set inputs [get_ports [concat lane${lane}_symbols[*] lane${lane}_valid lane${lane}_frame_start \
    [lmap chain $chains { format {scan_in[%d]} $chain }]]]
  set_input_delay {*}$outside -max 480 $inputs
  set_input_delay {*}$outside -min 50 $inputs
  set outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
  set_output_delay {*}$outside -max 380 $outputs
  set_output_delay {*}$outside -min 0 $outputs
  set_input_delay {*}$outside 0 [get_ports lane${lane}_rst_n]
}

# LLR bus to the inner decoder, and the core domain's controls and scan chain
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 380 [get_ports {llr_data[*] llr_valid llr_cw_start scan_out[20]}]
set_output_delay {*}$outside -min 0 [get_ports {llr_data[*] llr_valid llr_cw_start scan_out[20]}]
set_input_delay {*}$outside -max 480 [get_ports {scan_en scan_in[20]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_en scan_in[20]}]
set_input_delay {*}$outside 0 [get_ports core_rst_n]

# Register ring, 4.5 ns each way
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid scan_in[21]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_valid scan_in[21]}]
set_output_delay {*}$outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid scan_out[21]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_valid scan_out[21]}]
set_input_delay {*}$outside 0 [get_ports ring_rst_n]

# Raw resets are asynchronous and enter a two-flop synchronizer in every
# domain that they clear: the shorter core period of the two speed grades
# bounds each, without a hold check.
set_max_delay @CROSSING_BOUND@ -ignore_clock_latency -from [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n ring_rst_n}]
# Hold is not checked on the raw resets.
set_false_path -hold -from [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n ring_rst_n}]

# The clocks are mutually asynchronous. Gray pointers, handshakes and status
# cross through synchronizers, and FIFO words and configuration are held while
# they cross, so the shorter core period of the two speed grades bounds every
# crossing in both, without a hold check.
set_max_delay @CROSSING_BOUND@ -ignore_clock_latency -from [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}] -to [get_clocks {core_clk ring_clk}]
# Hold is not checked from the lanes to the core and the ring.
set_false_path -hold -from [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}] -to [get_clocks {core_clk ring_clk}]
# The core's crossings to the lanes and the ring are bounded alike.
set_max_delay @CROSSING_BOUND@ -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk}]
# Hold is not checked from the core to the lanes and the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk}]
# The ring's crossings to the lanes and the core are bounded alike.
set_max_delay @CROSSING_BOUND@ -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 core_clk}]
# Hold is not checked from the ring to the lanes and the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 core_clk}]
