# a mode's constraints with nothing sourced, budgets counted from the measured mean clock arrivals
# tclsh flow/views_sdc.tcl MODE_SDC OUT LAYOUT ARRIVALS...
set arrival_files [lassign $argv mode_sdc out layout]
set mode [lindex [split [file tail $mode_sdc] .] end-1]

# mean arrivals of this mode, by corner and clock
set arrivals {}
foreach file $arrival_files {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line line_mode corner clock value
    if {$line_mode eq $mode} {
      dict set arrivals $corner $clock $value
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
    set args [lreplace $args end-1 end-1 "\[expr {$value $sign \$mean_arrival($clock)}\]"]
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
puts $output "# mean clock arrival at the registers in ps, by corner; set view_corner to SS, TT or FF first (SS if unset)"
puts $output "if {!\[info exists ::view_corner\]} {"
puts $output "  set ::view_corner SS"
puts $output "}"
puts $output "array set mean_arrival \[dict get {"
foreach corner {SS TT FF} {
  puts $output "  $corner {[join [lmap {clock value} [dict get $arrivals $corner] {format "%s %s" $clock $value}]]}"
}
puts $output "} \$::view_corner\]"
puts $output [join $lines \n]
close $output
