set top lateen_bmp
set out_dir $::env(SYNTH_DIR)
set depth $::env(ELASTIC_DEPTH)
set platform_dir $::env(PLATFORM_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef -library [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_64x256.lef]
flow_source $platform_dir/setRC.tcl

# cells left out
# Weak cells, scan flops and clock gates follow the platform's list. DFFHQx4 and DFFLQx4 have no scan twin
# and would stop the scan swap after the floorplan. DFFASRHQNx1 stays for the reset synchronizers, because
# no scan flop has an asynchronous clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $top -parameter ELASTIC_DEPTH=$depth {*}$::env(RTL_FILES)

# registers as written, so that every register pairs by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units grouped for the cell counts, then written flat with their paths
set_keep_hierarchy -all -min_size 50 -across

# The reset synchronizers keep their borders, so that the raw reset pin reaches nothing but the
# synchronizer and its scan bypass, and case analysis on scan_mode cuts it in func.
set_keep_hierarchy reset_sync

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# setup margin for placement
# Synthesis spends all spare time on area and finishes at its constraint. The margin covers the wires,
# scan flops and buffering that placement adds, which cost 40 to 70 ps on this block at 941 ps.
set setup_margin 70
set_clock_uncertainty -setup [expr {28 + $setup_margin}] [all_clocks]

# clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# reset bypass cells as instantiated
set_dont_touch [get_cells -hierarchical *u_bypass*]

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

report_results > $report_dir/results.txt
report_estimate -path_count 4 > $report_dir/estimate.txt

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# cells and registers by unit, and the share of each threshold voltage
set cells {}
set registers {}
set flavours {}
foreach cell [get_cells *] {
  set unit [unit_of [get_full_name $cell]]
  dict incr cells $unit
  dict set registers $unit 0
  dict incr flavours [lindex [split [get_property $cell ref_name] _] end]
}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    dict incr registers [unit_of [get_full_name $cell]]
  }
}

set total [llength [get_cells *]]
set report [open $report_dir/cells.txt w]
puts $report [format "%-12s %8s %10s" unit cells registers]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-12s %8d %10d" $unit [dict get $cells $unit] [dict get $registers $unit]]
}
set register_total 0
foreach count [dict values $registers] {
  incr register_total $count
}
puts $report [format "%-12s %8d %10d" total $total $register_total]
puts $report ""
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $report [format "%-12s %8d %9.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
close $report

# worst paths by unit
# Paths from scan_mode, the reset pins and the reset synchronizers reach every flop, unbuffered here, and
# are left to the reset tree in layout. They are kept out of the lists by unit.
report_worst_slack -max > $report_dir/paths.txt
set starts [get_ports -filter "direction == input && name !~ scan* && name !~ *rst*"]
foreach pin [all_registers -clock_pins] {
  if {![string match *_reset.stage* [get_full_name $pin]]} {
    lappend starts $pin
  }
}
set report [open $report_dir/paths.txt a]
puts $report "\nworst path from registers and functional inputs"
close $report
report_checks -path_delay max -from $starts -format end >> $report_dir/paths.txt

set units [lsearch -all -inline -not -exact [lsort [dict keys $cells]] top]
foreach unit $units {
  set report [open $report_dir/paths.txt a]
  puts $report "\n$unit: worst endpoints"
  close $report
  report_checks -path_delay max -group_path_count 10 -slack_max 0 -from $starts -to [get_cells -quiet $unit/*] -format end >> $report_dir/paths.txt
}
foreach unit $units {
  set report [open $report_dir/paths.txt a]
  puts $report "\n$unit: worst path"
  close $report
  report_checks -path_delay max -slack_max 0 -from $starts -to [get_cells -quiet $unit/*] >> $report_dir/paths.txt
}
