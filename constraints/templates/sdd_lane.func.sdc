# Lane partition, functional mode, @GRADE@ (ps, fF)

# Lane clock
create_clock -name lane_clk -period @LANE_PERIOD@ [get_ports lane_clk]
set_clock_uncertainty -setup @LANE_SETUP@ [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable is held low in the functional mode, so the shift paths through
# the scan flops' SI pins and the clock gates' SE pins are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Neighbouring cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival lane_clk]

set inputs [get_ports {sym_data[*] sym_valid sym_frame_start cfg_level[*] cfg_isi[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 160 $inputs
set_input_delay {*}$outside -min 20 $inputs

set outputs [get_ports {llr_data[*] llr_valid llr_frame_start discard_gray[*] scan_out[*]}]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs
