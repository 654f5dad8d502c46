# 1 GHz grade, shift mode: A0's shift mode unchanged (scan_clk stays at 10 ns)
# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]
set_max_transition -clock_path 90 [get_clocks scan_clk]
set_max_transition 150 [current_design]

# chains shift, and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# port budgets: 30% of the shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, timed too so that no endpoint is left unconstrained
set functional_inputs [get_ports {ckpt_valid ckpt_tag[*] ckpt_data[*] ckpt_bits[*] ckpt_count[*] ckpt_restart dec_valid dec_lane_valid[*] dec_dir[*] dec_path[*] dec_tag[*] flush flush_fix flush_pos[*] flush_dir rst_n}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {hist_valid hist_tag[*] hist_data[*] hist_bits[*] hist_count[*]}]
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
