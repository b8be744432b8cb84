source [file join [file dirname [info script]] common.tcl]

# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set final $::env(FINAL_DIR)

foreach vt $lib_vts {
  foreach group $lib_groups {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty [string map [list _SS_ _${tag}_] $file]
    }
  }
}
read_liberty $platform/lib/NLDM/$macro_skew_master.lib
read_liberty $platform/lib/NLDM/$macro_bbuf_master.lib
read_db $results/10_eco.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# a mode's constraints, written out whole
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc $final/${design}_$::env(VIEW_MODE).sdc
  exit
}

read_spef $final/$design.spef

write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final/$design.lef
}
