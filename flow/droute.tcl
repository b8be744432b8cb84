source [file join [file dirname [info script]] corners.tcl]

load_corners 9_groute
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

detailed_route -output_drc $results/10_droute.drc.rpt -or_seed $droute_seed -verbose 1
# The router counts the die outside the notch as an obstruction, so every pin on the notch's faces
# shows a marker against it. They are counted apart.
set fp [outline]
set report [open $results/10_droute.drc.rpt]
set markers [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
set x [dict get $fp notch_x]
set y [dict get $fp notch_y]
set notch 0
foreach {line x0 y0 x1 y1} $markers {
  if {(abs($x0 - $x) < 0.01 && abs($x1 - $x) < 0.01 && $y0 > $y - 0.01)
      || (abs($y0 - $y) < 0.01 && abs($y1 - $y) < 0.01 && $x0 > $x - 0.01)} {
    incr notch
  }
}
puts "router violations: [expr {[llength $markers] / 5}], of which $notch between notch pins and the notch"

filler_placement $droute_fill_cells
global_connect
check_placement

save_stage 10_droute
