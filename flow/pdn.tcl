source [file join [file dirname [info script]] common.tcl]

load_stage 4_taps

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, block pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing 0.544 -pitch $pdn_m7_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn_v6_cut_pitch $pdn_v6_cut_pitch]

# macro rails strapped on M5
# the grid's halo is kept inside the rows' keep-out, so the core straps still reach the first rail
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $pdn_macro_halo
add_pdn_stripe -grid macros -layer M5 -width $pdn_macro_m5_width -spacing 0.072 -pitch $pdn_macro_m5_pitch -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [list $pdn_v6_cut_pitch $pdn_v6_cut_pitch]

# pdngen fills the core's bounding box, so the notch is closed while it runs
# The closure starts half a margin outside the core, so that the straps still cross the last rail of
# each arm. Ending on the core's edge, they missed the lower arm's top VSS rail, which then hung on
# 100 um of M1 and M2 and dropped 54% at the east end.
set fp [outline]
set block [ord::get_db_block]
set margin_strips {}
foreach layer {M5 M6 M7} {
  lappend margin_strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [um [expr {[dict get $fp notch_x] - [dict get $fp margin] / 2.0}]] \
    [um [expr {[dict get $fp notch_y] - [dict get $fp margin] / 2.0}]] \
    [um [dict get $fp width]] [um [dict get $fp height]]]
}
pdngen
foreach strip $margin_strips {
  odb::dbObstruction_destroy $strip
}
global_connect

save_stage 5_grid
