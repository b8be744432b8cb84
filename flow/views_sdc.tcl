# a mode's constraints with nothing sourced, budgets counted from the measured clock arrivals
# tclsh flow/views_sdc.tcl MODE_SDC OUT LAYOUT ARRIVALS...
set arrival_files [lassign $argv mode_sdc out layout]
set mode [lindex [split [file tail $mode_sdc] .] end-1]

# this mode's arrivals by corner and clock: mean, then early and late at the reference register
set arrivals {}
foreach file $arrival_files {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line line_mode corner clock mean early late reference
    if {$line_mode eq $mode} {
      dict set arrivals $corner $clock [list $mean $early $late $reference]
    }
  }
  close $handle
}
foreach corner {SS TT FF} {
  if {![dict exists $arrivals $corner]} {
    puts stderr "views_sdc: no $mode arrivals at $corner in $arrival_files"
    exit 1
  }
}

# the constraints run in an interpreter of their own, whose timing commands only record their words
set capture [interp create]
set lines {}
set last_comment ""
set last_file ""

proc word {text} {
  if {[string is double -strict $text] && ![string is integer -strict $text]} {
    return [regsub {\.?0+$} [format %.4f $text] ""]
  }
  if {[string match {\[*\]} $text] || [string is integer -strict $text] || [regexp {^[-\w.]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc object {command args} {
  return "\[[join [concat $command [lmap item $args {word [join $item]}]]]\]"
}

# the nearest comment above a line of a constraint file, within its paragraph: {first line, lines}
proc comment_above {file line} {
  set handle [open $file]
  set text [split [read $handle] \n]
  close $handle
  set index [expr {$line - 2}]
  while {$index >= 0 && ![string match #* [string trim [lindex $text $index]]]} {
    if {[string trim [lindex $text $index]] eq ""} {
      return {}
    }
    incr index -1
  }
  set block {}
  for {} {$index >= 0 && [string match #* [string trim [lindex $text $index]]]} {incr index -1} {
    set block [linsert $block 0 [string trim [lindex $text $index]]]
  }
  return [list [expr {$index + 2}] $block]
}

proc record {command args} {
  global capture lines last_comment last_file
  set frame [$capture eval {info frame [expr {[info frame] - 1}]}]
  if {[dict exists $frame file]} {
    set file [dict get $frame file]
    set comment [comment_above $file [dict get $frame line]]
    if {[llength $comment] && [list $file [lindex $comment 0]] ne $last_comment} {
      lappend lines "" {*}[lindex $comment 1]
      set last_comment [list $file [lindex $comment 0]]
    } elseif {$file ne $last_file} {
      lappend lines ""
    }
    set last_file $file
  }

  # a budget against the mean arrival becomes a number for each corner
  set at [lsearch -exact $args -mean_arrival]
  if {$at >= 0} {
    set args [lreplace $args $at $at]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set value [word [lindex $args end-1]]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set side [expr {"-max" in $args ? "late" : "early"}]
    if {"-max" ni $args && "-min" ni $args} {
      error "views_sdc: a budget against the mean arrival needs -max or -min: $command $args"
    }
    set args [lreplace $args end-1 end-1 "\[expr {$value $sign \$${side}($clock)}\]"]
  }
  lappend lines [join [concat $command [lmap item $args {word $item}]]]
}

foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
    set_load set_input_delay set_output_delay set_max_delay set_false_path set_propagated_clock} {
  $capture alias $command record $command
}
foreach command {get_ports get_pins get_lib_cells all_clocks all_inputs all_outputs} {
  $capture alias $command object $command
}
# The routed netlist is flat, so no unit is a cell of its own.
proc get_cells {args} {
  if {[lindex $args 0] eq "-quiet"} {
    return ""
  }
  return [object get_cells {*}$args]
}
$capture alias get_cells get_cells
$capture alias at_mean_arrival apply {{clock} {list -clock $clock -mean_arrival}}

# sign-off's helper is left out, and the other constraint files are read in place
$capture eval {rename source tcl_source}
$capture alias source apply {{file} {
  global capture
  if {[file pathtype $file] ne "relative"} {
    return
  }
  $capture eval [list tcl_source $file]
}}
$capture eval [list tcl_source $mode_sdc]
interp delete $capture

set output [open $out w]
puts $output "# $mode mode of lateen_bmp, written by flow/views_sdc.tcl from $mode_sdc"
puts $output "# layout $layout"
puts $output ""
puts $output "# Budgets count from each clock's mean arrival at the registers. As in sign-off, a -max budget"
puts $output "# takes the late and a -min budget the early arrival at the register nearest the mean. Set"
puts $output "# view_corner to SS, TT or FF before reading (SS if unset). Figures in ps:"
puts $output "#"
puts $output [format "#   %-6s %-9s %8s %8s %8s  %s" corner clock mean early late register]
foreach corner {SS TT FF} {
  dict for {clock figures} [dict get $arrivals $corner] {
    lassign $figures mean early late reference
    puts $output [format "#   %-6s %-9s %8s %8s %8s  %s" $corner $clock $mean $early $late $reference]
  }
}
puts $output "if {!\[info exists ::view_corner\]} {"
puts $output "  set ::view_corner SS"
puts $output "}"
puts $output "foreach {clock figures} \[dict get {"
foreach corner {SS TT FF} {
  puts $output "  $corner {[join [lmap {clock figures} [dict get $arrivals $corner] {format "%s {%s %s}" $clock {*}[lrange $figures 1 2]}]]}"
}
puts $output "} \$::view_corner\] {"
puts $output "  lassign \$figures early(\$clock) late(\$clock)"
puts $output "}"
puts $output [join $lines \n]
close $output
