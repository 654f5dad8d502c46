# 1 GHz grade, func mode: as revision A0's, with a 1,000 ps core clock and the partition's port budget scaled
# with the cycle (650 ps outside the partition becomes 585 ps)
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

# the SRAM has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# port budgets: registers next to the pins, the rest of the cycle outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# lookup
set lookup_inputs [get_ports {lkp_valid lkp_set[*] lkp_tag[*]}]
set_input_delay {*}$outside -max 585 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set lookup_outputs [get_ports {rsp_valid rsp_hit rsp_way rsp_type[*] rsp_hyst[*] rsp_target[*]}]
set_output_delay {*}$outside -max 585 $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# allocation and credits
set allocation_inputs [get_ports {alloc_mask[*] alloc_set[*] alloc_tag[*] alloc_type[*] alloc_target[*] flush}]
set_input_delay {*}$outside -max 585 $allocation_inputs
set_input_delay {*}$outside -min 0 $allocation_inputs
set_output_delay {*}$outside -max 585 [get_ports {credit_count[*]}]
set_output_delay {*}$outside -min 0 [get_ports {credit_count[*]}]

# reset
set_input_delay {*}$outside -max 585 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 585 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 585 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
