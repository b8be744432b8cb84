# timing views of the block, one corner a session
# The model counts a driving cell into every arc, which would hide hold misses at the top, and the
# top adds its own port budgets and clock uncertainty, so all three are left out here.
set clock_period 941
foreach clock_name {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk} {
  create_clock -name $clock_name -period $clock_period [get_ports $clock_name]
}
source constraints/derates.sdc

# scan_en and scan_mode stay free, so that the test pins get their arcs in the model, and the
# reset pins keep their recovery and removal checks for the same reason
set_load 5 [all_outputs]

source constraints/crossings.sdc
