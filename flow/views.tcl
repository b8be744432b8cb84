source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, the fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set final $::env(FINAL_DIR)

# the slow files' releases, since the kit holds two of some fast ones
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
read_spef $final/$design.spef

# the timer's settings for the models, kept beside the tool's other files
if {[info exists ::env(VIEW_TIMER_TCL)]} {
  source $::env(VIEW_TIMER_TCL)
}

write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib

# Each clock's mean arrival at the registers in each mode, with the ports' drivers, and the early and
# late arrival at the register nearest it, which sign-off's budgets take as their reference pin.
source constraints/ports.sdc
source /opt/signoff/sdc.tcl
set arrivals [open $final/${design}_arrivals_$corner.txt w]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports {scan_en scan_mode}]
  foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text {report_arrival -digits 3 $reference}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising $clock edge at [get_full_name $reference]"
    }
    puts $arrivals [format "%s %s %s %.3f %.3f %.3f %s" $mode $tag $clock [mean_clock_arrival $clock] $early $late \
      [get_full_name $reference]]
  }
}
close $arrivals
