# scan chains 2K and 2K+1 run on rx_clkK, chains 8 to 31 on core_clk
set scan_budget [expr {0.4 * $clock_period}]
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set chains [list [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  set chain_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set chain_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$outside -max $scan_budget $chain_inputs
  set_input_delay {*}$outside -min 0 $chain_inputs
  set_output_delay {*}$outside -max $scan_budget $chain_outputs
  set_output_delay {*}$outside -min 0 $chain_outputs
}

set outside [at_mean_arrival core_clk]
set chains {}
for {set chain 8} {$chain < 32} {incr chain} {
  lappend chains $chain
}
set chain_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
set chain_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside -max $scan_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $scan_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# test controls
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
