# Synthesis still holds each unit as a module while it reads this file, and joins the unit to its registers
# with a slash. The flat netlist joins them with a dot.
if {[llength [get_cells -quiet u_rx0]]} {
  set level /
} else {
  set level .
}

foreach lane {0 1 2 3} {
  set unit u_rx$lane$level

  # write pointer into core_clk: Gray code from a register with no logic after it, bounded in place of a clock relation
  set_max_delay 800 -ignore_clock_latency -from [get_cells ${unit}write_gray*] -to [get_pins ${unit}write_sync*.u_sync.stage1_q*/D]
  # write pointer: the synchronizer may take either value, so there is no hold relation
  set_false_path -hold -from [get_cells ${unit}write_gray*] -to [get_pins ${unit}write_sync*.u_sync.stage1_q*/D]

  # buffer words are read only once the synchronized write pointer shows them, so they share the pointer's bound
  set_max_delay 800 -ignore_clock_latency -from [get_cells ${unit}slot*.word*] -to [get_pins ${unit}word_data_reg*/D]
  # buffer words: an entry is not written again before it is read, so there is no hold relation
  set_false_path -hold -from [get_cells ${unit}slot*.word*] -to [get_pins ${unit}word_data_reg*/D]

  # lane reset status into core_clk through a sync_cell
  set_max_delay 800 -ignore_clock_latency -from [get_cells ${unit}lane_status*] -to [get_pins ${unit}u_status_sync.stage1_q*/D]
  # lane reset status: a level into a synchronizer
  set_false_path -hold -from [get_cells ${unit}lane_status*] -to [get_pins ${unit}u_status_sync.stage1_q*/D]

  # flush request into rx_clk through a sync_cell
  set_max_delay 800 -ignore_clock_latency -from [get_cells ${unit}flush_req*] -to [get_pins ${unit}u_flush_req_sync.stage1_q*/D]
  # flush request: a handshake level into a synchronizer
  set_false_path -hold -from [get_cells ${unit}flush_req*] -to [get_pins ${unit}u_flush_req_sync.stage1_q*/D]

  # flush acknowledge into core_clk through a sync_cell
  set_max_delay 800 -ignore_clock_latency -from [get_cells ${unit}flush_ack*] -to [get_pins ${unit}u_flush_ack_sync.stage1_q*/D]
  # flush acknowledge: a handshake level into a synchronizer
  set_false_path -hold -from [get_cells ${unit}flush_ack*] -to [get_pins ${unit}u_flush_ack_sync.stage1_q*/D]
}
