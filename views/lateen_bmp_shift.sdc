# shift mode of lateen_bmp, written by flow/views_sdc.tcl from constraints/lateen_bmp.shift.sdc
# layout 10_eco.odb d35f81714422, lateen_bmp.spef 395db12aef7d, lateen_bmp.v 7179d2b84155

# Budgets count from each clock's mean arrival at the registers. As in sign-off, a -max budget
# takes the late and a -min budget the early arrival at the register nearest the mean. Set
# view_corner to SS, TT or FF before reading (SS if unset). Figures in ps:
#
#   corner clock         mean    early     late  register
#   SS     rx_clk0    190.870  173.641  208.104  u_rx0.slot[7].word[13]$_DFF_P_/CLK
#   SS     rx_clk1    205.533  187.331  223.719  u_rx1.slot[1].word[6]$_DFF_P_/CLK
#   SS     rx_clk2    184.190  167.293  201.046  u_rx2.slot[2].word[40]$_DFF_P_/CLK
#   SS     rx_clk3    210.460  192.309  228.591  u_rx3.slot[6].word[92]$_DFF_P_/CLK
#   SS     core_clk   278.550  256.490  300.611  u_skew1.g_stream[0].hold[91]$_DFF_P_/CLK
#   TT     rx_clk0    138.843  126.182  151.507  u_rx0.slot[4].word[78]$_DFF_P_/CLK
#   TT     rx_clk1    153.788  140.214  167.366  u_rx1.slot[10].word[5]$_DFF_P_/CLK
#   TT     rx_clk2    133.970  121.676  146.256  u_rx2.slot[6].word[10]$_DFF_P_/CLK
#   TT     rx_clk3    152.782  139.268  166.322  u_rx3.slot[5].word[37]$_DFF_P_/CLK
#   TT     core_clk   215.365  198.186  232.547  u_packer.residue[222]$_DFF_P_/CLK
#   FF     rx_clk0    111.557  101.415  121.630  u_rx0.slot[4].word[84]$_DFF_P_/CLK
#   FF     rx_clk1    126.162  115.257  137.064  u_rx1.slot[5].word[8]$_DFF_P_/CLK
#   FF     rx_clk2    107.509   97.715  117.301  u_rx2.slot[6].word[41]$_DFF_P_/CLK
#   FF     rx_clk3    123.134  112.415  133.816  u_rx3.slot[1].word[65]$_DFF_P_/CLK
#   FF     core_clk   181.595  167.768  195.421  u_bbuf.g_bank[0].head[83]$_DFF_P_/CLK
if {![info exists ::view_corner]} {
  set ::view_corner SS
}
foreach {clock figures} [dict get {
  SS {rx_clk0 {173.641 208.104} rx_clk1 {187.331 223.719} rx_clk2 {167.293 201.046} rx_clk3 {192.309 228.591} core_clk {256.490 300.611}}
  TT {rx_clk0 {126.182 151.507} rx_clk1 {140.214 167.366} rx_clk2 {121.676 146.256} rx_clk3 {139.268 166.322} core_clk {198.186 232.547}}
  FF {rx_clk0 {101.415 121.630} rx_clk1 {115.257 137.064} rx_clk2 {97.715 117.301} rx_clk3 {112.415 133.816} core_clk {167.768 195.421}}
} $::view_corner] {
  lassign $figures early($clock) late($clock)
}

# lane and core clocks, asynchronous to each other
create_clock -name rx_clk0 -period 10000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 10000 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 10000 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 10000 [get_ports rx_clk3]
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so they get twice the cell derate. Their setup and hold
# checks are widened by the same 10% in both directions.
set_timing_derate -early 0.9 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.1 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 1.1 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.1 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# scan shift: every flop takes its scan input and clock gates are open
set_case_analysis 1 [get_ports scan_en]

# scan shift: reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# scan shift: the tester holds the core reset released
# The bypass takes core_rst_n straight to the gate of cfg_in_ready, a path that the reset pins'
# 800 ps bound and the 4 ns tester budget on the outputs can never both meet. Shift does not depend
# on the reset, since no scan flop has one, and the scan shift simulation holds it at 1.
set_case_analysis 1 [get_ports core_rst_n]

# port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_input_delay -clock rx_clk0 -max [expr {4000 + $late(rx_clk0)}] [get_ports {serdes0_data* serdes0_valid}]
set_input_delay -clock rx_clk0 -min [expr {0 + $early(rx_clk0)}] [get_ports {serdes0_data* serdes0_valid}]
set_input_delay -clock rx_clk1 -max [expr {4000 + $late(rx_clk1)}] [get_ports {serdes1_data* serdes1_valid}]
set_input_delay -clock rx_clk1 -min [expr {0 + $early(rx_clk1)}] [get_ports {serdes1_data* serdes1_valid}]
set_input_delay -clock rx_clk2 -max [expr {4000 + $late(rx_clk2)}] [get_ports {serdes2_data* serdes2_valid}]
set_input_delay -clock rx_clk2 -min [expr {0 + $early(rx_clk2)}] [get_ports {serdes2_data* serdes2_valid}]
set_input_delay -clock rx_clk3 -max [expr {4000 + $late(rx_clk3)}] [get_ports {serdes3_data* serdes3_valid}]
set_input_delay -clock rx_clk3 -min [expr {0 + $early(rx_clk3)}] [get_ports {serdes3_data* serdes3_valid}]
set_input_delay -clock core_clk -max [expr {4000 + $late(core_clk)}] [get_ports {dec_blk_data* dec_blk_valid* frm_pull cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
set_input_delay -clock core_clk -min [expr {0 + $early(core_clk)}] [get_ports {dec_blk_data* dec_blk_valid* frm_pull cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
set_output_delay -clock core_clk -max [expr {4000 - $late(core_clk)}] [get_ports {dec_cw_data* dec_cw_valid dec_cw_start dec_cw_offset* frm_data* frm_valid dpll_phase* cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_last}]
set_output_delay -clock core_clk -min [expr {0 - $early(core_clk)}] [get_ports {dec_cw_data* dec_cw_valid dec_cw_start dec_cw_offset* frm_data* frm_valid dpll_phase* cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_last}]

# scan chains 2K and 2K+1 run on rx_clkK, chains 8 to 31 on core_clk
set_input_delay -clock rx_clk0 -max [expr {4000 + $late(rx_clk0)}] [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock rx_clk0 -min [expr {0 + $early(rx_clk0)}] [get_ports {scan_in[0] scan_in[1]}]
set_output_delay -clock rx_clk0 -max [expr {4000 - $late(rx_clk0)}] [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock rx_clk0 -min [expr {0 - $early(rx_clk0)}] [get_ports {scan_out[0] scan_out[1]}]
set_input_delay -clock rx_clk1 -max [expr {4000 + $late(rx_clk1)}] [get_ports {scan_in[2] scan_in[3]}]
set_input_delay -clock rx_clk1 -min [expr {0 + $early(rx_clk1)}] [get_ports {scan_in[2] scan_in[3]}]
set_output_delay -clock rx_clk1 -max [expr {4000 - $late(rx_clk1)}] [get_ports {scan_out[2] scan_out[3]}]
set_output_delay -clock rx_clk1 -min [expr {0 - $early(rx_clk1)}] [get_ports {scan_out[2] scan_out[3]}]
set_input_delay -clock rx_clk2 -max [expr {4000 + $late(rx_clk2)}] [get_ports {scan_in[4] scan_in[5]}]
set_input_delay -clock rx_clk2 -min [expr {0 + $early(rx_clk2)}] [get_ports {scan_in[4] scan_in[5]}]
set_output_delay -clock rx_clk2 -max [expr {4000 - $late(rx_clk2)}] [get_ports {scan_out[4] scan_out[5]}]
set_output_delay -clock rx_clk2 -min [expr {0 - $early(rx_clk2)}] [get_ports {scan_out[4] scan_out[5]}]
set_input_delay -clock rx_clk3 -max [expr {4000 + $late(rx_clk3)}] [get_ports {scan_in[6] scan_in[7]}]
set_input_delay -clock rx_clk3 -min [expr {0 + $early(rx_clk3)}] [get_ports {scan_in[6] scan_in[7]}]
set_output_delay -clock rx_clk3 -max [expr {4000 - $late(rx_clk3)}] [get_ports {scan_out[6] scan_out[7]}]
set_output_delay -clock rx_clk3 -min [expr {0 - $early(rx_clk3)}] [get_ports {scan_out[6] scan_out[7]}]
set_input_delay -clock core_clk -max [expr {4000 + $late(core_clk)}] [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set_input_delay -clock core_clk -min [expr {0 + $early(core_clk)}] [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set_output_delay -clock core_clk -max [expr {4000 - $late(core_clk)}] [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]
set_output_delay -clock core_clk -min [expr {0 - $early(core_clk)}] [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]

# test controls
set_input_delay -clock core_clk -max [expr {4000 + $late(core_clk)}] [get_ports {scan_en scan_mode}]
set_input_delay -clock core_clk -min [expr {0 + $early(core_clk)}] [get_ports {scan_en scan_mode}]

# the reset pins are asynchronous and released through reset_sync, so they get a bound instead of a clock
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst0_n]

# an asynchronous pin has no hold relation to any clock
set_false_path -hold -from [get_ports rx_rst0_n]

# the reset pins are asynchronous and released through reset_sync, so they get a bound instead of a clock
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst1_n]

# an asynchronous pin has no hold relation to any clock
set_false_path -hold -from [get_ports rx_rst1_n]

# the reset pins are asynchronous and released through reset_sync, so they get a bound instead of a clock
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst2_n]

# an asynchronous pin has no hold relation to any clock
set_false_path -hold -from [get_ports rx_rst2_n]

# the reset pins are asynchronous and released through reset_sync, so they get a bound instead of a clock
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst3_n]

# an asynchronous pin has no hold relation to any clock
set_false_path -hold -from [get_ports rx_rst3_n]

# the reset pins are asynchronous and released through reset_sync, so they get a bound instead of a clock
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]

# an asynchronous pin has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]

# write pointer into core_clk: Gray code from a register with no logic after it, bounded in place of a clock relation
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx0.write_gray*}] -to [get_pins {u_rx0.write_sync*.u_sync.stage1_q*/D}]

# write pointer: the synchronizer may take either value, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx0.write_gray*}] -to [get_pins {u_rx0.write_sync*.u_sync.stage1_q*/D}]

# buffer words are read only once the synchronized write pointer shows them, so they share the pointer's bound
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx0.slot*.word*}] -to [get_pins {u_rx0.word_data_reg*/D}]

# buffer words: an entry is not written again before it is read, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx0.slot*.word*}] -to [get_pins {u_rx0.word_data_reg*/D}]

# lane reset status into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx0.lane_status*}] -to [get_pins {u_rx0.u_status_sync.stage1_q*/D}]

# lane reset status: a level into a synchronizer
set_false_path -hold -from [get_cells {u_rx0.lane_status*}] -to [get_pins {u_rx0.u_status_sync.stage1_q*/D}]

# flush request into rx_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx0.flush_req*}] -to [get_pins {u_rx0.u_flush_req_sync.stage1_q*/D}]

# flush request: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx0.flush_req*}] -to [get_pins {u_rx0.u_flush_req_sync.stage1_q*/D}]

# flush acknowledge into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx0.flush_ack*}] -to [get_pins {u_rx0.u_flush_ack_sync.stage1_q*/D}]

# flush acknowledge: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx0.flush_ack*}] -to [get_pins {u_rx0.u_flush_ack_sync.stage1_q*/D}]

# write pointer into core_clk: Gray code from a register with no logic after it, bounded in place of a clock relation
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx1.write_gray*}] -to [get_pins {u_rx1.write_sync*.u_sync.stage1_q*/D}]

# write pointer: the synchronizer may take either value, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx1.write_gray*}] -to [get_pins {u_rx1.write_sync*.u_sync.stage1_q*/D}]

# buffer words are read only once the synchronized write pointer shows them, so they share the pointer's bound
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx1.slot*.word*}] -to [get_pins {u_rx1.word_data_reg*/D}]

# buffer words: an entry is not written again before it is read, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx1.slot*.word*}] -to [get_pins {u_rx1.word_data_reg*/D}]

# lane reset status into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx1.lane_status*}] -to [get_pins {u_rx1.u_status_sync.stage1_q*/D}]

# lane reset status: a level into a synchronizer
set_false_path -hold -from [get_cells {u_rx1.lane_status*}] -to [get_pins {u_rx1.u_status_sync.stage1_q*/D}]

# flush request into rx_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx1.flush_req*}] -to [get_pins {u_rx1.u_flush_req_sync.stage1_q*/D}]

# flush request: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx1.flush_req*}] -to [get_pins {u_rx1.u_flush_req_sync.stage1_q*/D}]

# flush acknowledge into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx1.flush_ack*}] -to [get_pins {u_rx1.u_flush_ack_sync.stage1_q*/D}]

# flush acknowledge: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx1.flush_ack*}] -to [get_pins {u_rx1.u_flush_ack_sync.stage1_q*/D}]

# write pointer into core_clk: Gray code from a register with no logic after it, bounded in place of a clock relation
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx2.write_gray*}] -to [get_pins {u_rx2.write_sync*.u_sync.stage1_q*/D}]

# write pointer: the synchronizer may take either value, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx2.write_gray*}] -to [get_pins {u_rx2.write_sync*.u_sync.stage1_q*/D}]

# buffer words are read only once the synchronized write pointer shows them, so they share the pointer's bound
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx2.slot*.word*}] -to [get_pins {u_rx2.word_data_reg*/D}]

# buffer words: an entry is not written again before it is read, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx2.slot*.word*}] -to [get_pins {u_rx2.word_data_reg*/D}]

# lane reset status into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx2.lane_status*}] -to [get_pins {u_rx2.u_status_sync.stage1_q*/D}]

# lane reset status: a level into a synchronizer
set_false_path -hold -from [get_cells {u_rx2.lane_status*}] -to [get_pins {u_rx2.u_status_sync.stage1_q*/D}]

# flush request into rx_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx2.flush_req*}] -to [get_pins {u_rx2.u_flush_req_sync.stage1_q*/D}]

# flush request: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx2.flush_req*}] -to [get_pins {u_rx2.u_flush_req_sync.stage1_q*/D}]

# flush acknowledge into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx2.flush_ack*}] -to [get_pins {u_rx2.u_flush_ack_sync.stage1_q*/D}]

# flush acknowledge: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx2.flush_ack*}] -to [get_pins {u_rx2.u_flush_ack_sync.stage1_q*/D}]

# write pointer into core_clk: Gray code from a register with no logic after it, bounded in place of a clock relation
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx3.write_gray*}] -to [get_pins {u_rx3.write_sync*.u_sync.stage1_q*/D}]

# write pointer: the synchronizer may take either value, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx3.write_gray*}] -to [get_pins {u_rx3.write_sync*.u_sync.stage1_q*/D}]

# buffer words are read only once the synchronized write pointer shows them, so they share the pointer's bound
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx3.slot*.word*}] -to [get_pins {u_rx3.word_data_reg*/D}]

# buffer words: an entry is not written again before it is read, so there is no hold relation
set_false_path -hold -from [get_cells {u_rx3.slot*.word*}] -to [get_pins {u_rx3.word_data_reg*/D}]

# lane reset status into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx3.lane_status*}] -to [get_pins {u_rx3.u_status_sync.stage1_q*/D}]

# lane reset status: a level into a synchronizer
set_false_path -hold -from [get_cells {u_rx3.lane_status*}] -to [get_pins {u_rx3.u_status_sync.stage1_q*/D}]

# flush request into rx_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx3.flush_req*}] -to [get_pins {u_rx3.u_flush_req_sync.stage1_q*/D}]

# flush request: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx3.flush_req*}] -to [get_pins {u_rx3.u_flush_req_sync.stage1_q*/D}]

# flush acknowledge into core_clk through a sync_cell
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx3.flush_ack*}] -to [get_pins {u_rx3.u_flush_ack_sync.stage1_q*/D}]

# flush acknowledge: a handshake level into a synchronizer
set_false_path -hold -from [get_cells {u_rx3.flush_ack*}] -to [get_pins {u_rx3.u_flush_ack_sync.stage1_q*/D}]
