# Lane partition, scan shift mode, @GRADE@ (ps, fF)

# Shift clock
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 300 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable is held high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Neighbouring cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival lane_clk]

set inputs [get_ports {sym_data[*] sym_valid sym_frame_start cfg_level[*] cfg_isi[*] rst_n scan_en}]
set_input_delay {*}$outside -max 160 $inputs
set_input_delay {*}$outside -min 20 $inputs

set outputs [get_ports {llr_data[*] llr_valid llr_frame_start discard_gray[*]}]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports go straight to top-level ports, so they get the top's shift
# budget of 2500 ps plus a tenth of the shift period for the top's wiring.
set_input_delay {*}$outside -max 3500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
