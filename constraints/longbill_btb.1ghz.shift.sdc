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
set functional_inputs [get_ports {lkp_req_valid lkp_req_pc[*] ckpt_wr_valid ckpt_wr_tag[*] ckpt_wr_data[*] ckpt_wr_bits[*] ckpt_wr_count[*] ckpt_wr_restart dec_valid dec_lane_valid[*] dec_pc[*] dec_target[*] dec_type[*] dec_dir[*] dec_pred[*] dec_tag[*] be_flush_valid be_flush_fix be_flush_pos[*] be_flush_dir rst_n}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {lkp_req_ready lkp_rsp_valid lkp_rsp_hit lkp_rsp_way lkp_rsp_type[*] lkp_rsp_hyst[*] lkp_rsp_target[*] ckpt_wr_ready hist_valid hist_tag[*] hist_data[*] hist_bits[*] hist_count[*] dec_ready}]
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
