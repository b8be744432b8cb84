# serdes words, each against its own lane clock
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set serdes_ports [get_ports "serdes${lane}_data* serdes${lane}_valid"]
  set_input_delay {*}$outside -max 400 $serdes_ports
  set_input_delay {*}$outside -min 0 $serdes_ports
}
