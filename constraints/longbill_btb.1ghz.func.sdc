# 1 GHz grade, func mode: as revision A0's, with a 1,000 ps core clock and the port budgets at the same fractions
# of the cycle as at 900 MHz (445, 500, 555 and 610 ps become 401, 450, 500 and 549 ps)
# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
set_max_transition -clock_path 90 [get_clocks core_clk]
set_max_transition 150 [current_design]

# scan is idle in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# fetch lookup
set_input_delay {*}$outside -max 401 [get_ports {lkp_req_valid lkp_req_pc[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lkp_req_valid lkp_req_pc[*]}]
set lookup_outputs [get_ports {lkp_req_ready lkp_rsp_valid lkp_rsp_hit lkp_rsp_way lkp_rsp_type[*] lkp_rsp_hyst[*] lkp_rsp_target[*]}]
set_output_delay {*}$outside -max 450 $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# checkpoint writes and rebuilt history
set checkpoint_inputs [get_ports {ckpt_wr_valid ckpt_wr_tag[*] ckpt_wr_data[*] ckpt_wr_bits[*] ckpt_wr_count[*] ckpt_wr_restart}]
set_input_delay {*}$outside -max 401 $checkpoint_inputs
set_input_delay {*}$outside -min 0 $checkpoint_inputs
set history_outputs [get_ports {ckpt_wr_ready hist_valid hist_tag[*] hist_data[*] hist_bits[*] hist_count[*]}]
set_output_delay {*}$outside -max 401 $history_outputs
set_output_delay {*}$outside -min 0 $history_outputs

# decode reports and configuration
set decode_inputs [get_ports {dec_valid dec_lane_valid[*] dec_pc[*] dec_target[*] dec_type[*] dec_dir[*] dec_pred[*] dec_tag[*]}]
set_input_delay {*}$outside -max 500 $decode_inputs
set_input_delay {*}$outside -min 0 $decode_inputs
set_output_delay {*}$outside -max 500 [get_ports dec_ready]
set_output_delay {*}$outside -min 0 [get_ports dec_ready]

# back-end flush and reset
set flush_inputs [get_ports {be_flush_valid be_flush_fix be_flush_pos[*] be_flush_dir rst_n}]
set_input_delay {*}$outside -max 549 $flush_inputs
set_input_delay {*}$outside -min 0 $flush_inputs

# scan, at the default port budget
set_input_delay {*}$outside -max 401 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 401 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
