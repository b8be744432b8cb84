foreach reset_port {rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n core_rst_n} {
  # the reset pins are asynchronous and released through reset_sync, so they get a bound instead of a clock
  set_max_delay 800 -ignore_clock_latency -from [get_ports $reset_port]
  # an asynchronous pin has no hold relation to any clock
  set_false_path -hold -from [get_ports $reset_port]
}
