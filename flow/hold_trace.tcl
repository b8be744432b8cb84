source [file join [file dirname [info script]] corners.tcl]

# Each endpoint that a hold cell delays, with the launch that holds it, at the fast corner in func.
# The figures are clock arrivals without derates, from the routed parasitics.
set stage $::env(TRACE_STAGE)
load_corners $stage {fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
read_spef $::env(TRACE_SPEF)
set block [ord::get_db_block]

proc leaf_of {pin} {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    return [get_full_name [lindex [get_ports -of_objects $net] 0]]
  }
  return [get_full_name [get_property $driver instance]]
}

# endpoints behind the hold cells, through chains of them
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set holds [$inst getName] 1
  }
}
set endpoints {}
foreach name [dict keys $holds] {
  set net [[[$block findInst $name] findITerm Y] getNet]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [[$iterm getInst] getName]
      if {[dict exists $holds $load]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        dict set endpoints "$load/[[$iterm getMTerm] getName]" 1
      }
    }
  }
}

set out [open $::env(TRACE_OUT) w]
puts $out [join {endpoint capture_leaf capture_ps launch launch_leaf launch_ps skew_ps slack_ps} "\t"]
foreach name [dict keys $endpoints] {
  set pin [get_pins $name]
  set cell [get_property $pin instance]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {![llength $clock_pins] || [get_property $cell is_memory]} {
    continue
  }
  set clock_pin [lindex $clock_pins 0]
  set clocks [get_property $clock_pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set capture [clock_arrival $clock_pin $clock fast]
  with_output_to_variable text {report_checks -path_delay min -to $pin -digits 1}
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start kind] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no hold path to $name"
  }
  if {[string match "*input port*" $kind]} {
    set launch_pin ""
    set launch $start
  } else {
    set launch_pin [lindex [get_pins -of_objects [get_cells $start] -filter "is_register_clock == 1"] 0]
    set launch [get_full_name $launch_pin]
  }
  if {$launch_pin ne ""} {
    set launch_time [clock_arrival $launch_pin [get_full_name [lindex [get_property $launch_pin clocks] 0]] fast]
    set launch_leaf [leaf_of $launch_pin]
  } else {
    set launch_time [mean_clock_arrival $clock]
    set launch_leaf port
  }
  puts $out [format "%s\t%s\t%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f" $name [leaf_of $clock_pin] $capture $launch $launch_leaf \
    $launch_time [expr {$capture - $launch_time}] $slack]
}
close $out
