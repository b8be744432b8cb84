# lane and core clocks, asynchronous to each other
foreach clock_name {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk} {
  create_clock -name $clock_name -period $clock_period [get_ports $clock_name]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
