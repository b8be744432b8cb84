source [file join [file dirname [info script]] common.tcl]

load_stage 3_pins

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_min_row_width

save_stage 4_taps
