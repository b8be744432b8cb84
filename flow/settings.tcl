# floorplan
# the outline frozen with the RTL, a 273.24 um square bounding box; later RTL changes keep it
set fp_width 273.24
set fp_height 273.24
set fp_from_area 0
set fp_notch_width_share 0.40
set fp_notch_height_share 0.45
set fp_utilization 52
set fp_grid 0.54
set fp_core_margin 1.08
set fp_site asap7sc7p5t
set fp_signal_layers M2-M7
set fp_clock_layers M4-M7

# macros
set macro_skew_master fakeram_256x128
set macro_bbuf_master fakeram7_64x256
set macro_skew_channel 24.0
set macro_bbuf_channel 24.0
set macro_bbuf_gap 1.08
set macro_halo 2.16

# pins
set pin_length 0.2
set pin_layers_west {M6}
set pin_layers_east {M6}
set pin_layers_south {M5}
# one layer a face, so that a mirrored block puts every notch pin on the top's tracks
set pin_layers_notch_west {M6}
set pin_layers_notch_south {M5}
set pin_edge_margin 4.0
# the notch obstruction on a face's pin layer stands this far off the face, for the pins' spacing
set notch_standoff 0.1
# pins.tcl blocks every other track of that layer inside the die, this far below the face and this long
set notch_track_setback 0.06
set notch_track_block 0.1

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_min_row_width 14.0

# power
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_pitch 5.4
set pdn_m6_width 0.288
set pdn_m6_pitch 5.4
set pdn_m7_width 0.544
set pdn_m7_pitch 10.8
set pdn_macro_m5_width 0.12
set pdn_macro_m5_pitch 2.4
set pdn_macro_halo 0.54
set pdn_v6_cut_pitch 0.078

# scan
set scan_twins {DFFHQN SDFH DFFLQN SDFL DFFHQ SDFH DFFLQ SDFL}
set scan_sync_first_stage {*stage1_q*}
set scan_chains {rx_clk0 2 rx_clk1 2 rx_clk2 2 rx_clk3 2 core_clk 24}
set scan_max_length 900
set scan_band 10.0
# a shift from one leaf to another may launch this much earlier than it captures
set scan_hop_tolerance 8.0

# placement
set reset_ports {rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n core_rst_n}
set reset_port_buffer BUFx4f_ASAP7_75t_SL
set scan_mode_buffer BUFx2_ASAP7_75t_R
set place_density 0.62
set place_timing_driven 1
set place_seed 1
set place_lane_height 40.0
set place_lane_fill 0.6

# clock tree
set cts_buffer BUFx12_ASAP7_75t_SL
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_leaf_buffer BUFx12_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 60
# the specification's 60 ps at TT less a fifth for what routing adds to the estimate
set cts_max_slew 48
set cts_macro_pin clk
# the SRAMs' 50 ps of hold on every input, with 60 ps of lead at SS, cost 1,488 hold cells
set cts_macro_lead 100
set cts_macro_corner slow
set cts_macro_reach 250.0
set cts_macro_delay 40.0
set cts_macro_tries 8
# registers right behind the data inputs get leaves of their own, clocked early enough for hold
set cts_port_inputs {serdes*_data* serdes*_valid dec_blk_* frm_pull cfg_in_* cfg_out_ready}
set cts_port_levels 3
set cts_port_cluster 20
set cts_port_hold_margin 20
set cts_port_max_lead 45
# and no more than this ahead of the clock's mean arrival at FF: a lead of 25 ps came out 76 ps at SS
# once routed, over sign-off's port skew of 47 ps
set cts_port_mean_lead 0
set cts_port_delay 20.0
set cts_port_root_fanout 8
set cts_port_root_span 60.0
# clock gates move by up to this much, each where the least hold delay is left to add; 0 keeps them
# where the tree puts them, since moves of up to 25 ps spread the core skew to 101 to 114 ps at SS
set cts_gate_master ICGx*
set cts_gate_max_lag 0
set cts_gate_setup_margin 20
set cts_gate_tries 3
set cts_least_shift 3.0
# a gated branch whose registers' mean lies further than this from the tree's mean at SS is hooked
# again (a third of the specification's 80 ps, less some)
set cts_gate_balance 12
# the specification's 80 ps of skew at SS and FF, less 10 ps for routing
set cts_skew_budget 70
set cts_setup_margin 0
set cts_hold_margin 0

# global route
# M6 carries the framer bus over the block buffer's east column to the east pins
set groute_adjustments {M2-M5 0.25 M6-M7 0.15}
set groute_setup_margin 0
set groute_hold_margin -20

# detailed route
set droute_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set droute_seed 1

# ECO on the routed database
set eco_setup_margin 10
# Sign-off reads hold at FF some 3.5 ps below the ECO's own figure (+8.6 ps for 12.0 on the first
# layout of the centred elastic buffers), so 10 ps leaves the 4 to 6 ps that flat timing of a top takes
set eco_hold_margin 10
# a hold cell goes only where its paths keep this much over the margin without it; an endpoint that the
# router's changes leave under the margin gets one cell back from the mend
set eco_hold_release_guard 1
set eco_hold_mend_cell HB3xp67_ASAP7_75t_R
# 10% under the specification's 60 ps at TT, less 4 ps for what the ECO and extraction change
set eco_clock_slew 50
set eco_clock_upsize {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# threshold recovery: cells whose pins keep this much setup slack at SS go to RVT, and those on
# paths that then fall under the floor go back
set eco_vt_room 40
set eco_vt_floor 30
set eco_vt_keep {ICG* FILLER* TAPCELL* DECAP*}

# final views
# M8 and M9 carry only the top's grid, but the platform gives them no resistance
set final_layer_rc {M8 8.4e-3 M9 8.9e-3}

# clock report
set clock_insertion_limit 350
set clock_skew_limit 80
set clock_slew_limit 60
