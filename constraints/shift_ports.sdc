# tester budget on the functional ports, 40% of the shift period
set shift_budget [expr {0.4 * $clock_period}]

foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set serdes_ports [get_ports "serdes${lane}_data* serdes${lane}_valid"]
  set_input_delay {*}$outside -max $shift_budget $serdes_ports
  set_input_delay {*}$outside -min 0 $serdes_ports
}

set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {dec_blk_data* dec_blk_valid* frm_pull cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
set core_outputs [get_ports {dec_cw_data* dec_cw_valid dec_cw_start dec_cw_offset* frm_data* frm_valid dpll_phase* cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_last}]
set_input_delay {*}$outside -max $shift_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $shift_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
