set outside [at_mean_arrival core_clk]

# decoder
set decoder_inputs [get_ports {dec_blk_data* dec_blk_valid*}]
set decoder_outputs [get_ports {dec_cw_data* dec_cw_valid dec_cw_start dec_cw_offset*}]
set_input_delay {*}$outside -max 375 $decoder_inputs
set_input_delay {*}$outside -min 0 $decoder_inputs
set_output_delay {*}$outside -max 375 $decoder_outputs
set_output_delay {*}$outside -min 0 $decoder_outputs

# framer
set_input_delay {*}$outside -max 470 [get_ports frm_pull]
set_input_delay {*}$outside -min 0 [get_ports frm_pull]
set_output_delay {*}$outside -max 470 [get_ports {frm_data* frm_valid}]
set_output_delay {*}$outside -min 0 [get_ports {frm_data* frm_valid}]

# dpll
set_output_delay {*}$outside -max 500 [get_ports dpll_phase*]
set_output_delay {*}$outside -min 0 [get_ports dpll_phase*]

# configuration
set config_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_last}]
set_input_delay {*}$outside -max 500 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 500 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs
