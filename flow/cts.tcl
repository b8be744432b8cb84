source [file join [file dirname [info script]] corners.tcl]

load_corners 7_place
read_timing
set_wire_rc -clock -layer $cts_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# a buffer at every port but the clocks
buffer_ports -inputs -outputs
# Repair may otherwise take a port buffer out again and leave the port on bare logic.
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
estimate_parasitics -placement

# nets of a tree from its port down through the tree's own buffers, each with its depth
proc tree_nets {port} {
  global cts_buffer cts_root_buffer
  set found {}
  set level [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set depth 0} {[llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      lappend found [list $net $depth]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in [list $cts_buffer $cts_root_buffer]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next
  }
  return $found
}

proc center_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAMs off the clock while the trees are built
# Left on it, they get a tree of their own that reaches them far ahead of their registers.
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set iterm [$inst findITerm $cts_macro_pin]
    set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
    lappend macros [list $inst $port]
    $iterm disconnect
  }
}

# The upper half of each tree takes double spacing. Double width is no legal width on M5 and M6,
# whose width tables step from 24 to 120 nm and from 32 to 160 nm.
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr half
estimate_parasitics -placement

# SRAMs on the register tree, ahead of the registers that feed them
# Each gets a buffer of its own by its clock pin. Tree nets are tried in turn, each the one whose
# arrival, with the buffer and wire delay last measured, comes nearest the lead, and the best is kept.
proc hook {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set corner $cts_macro_corner
set trees [dict create]
foreach entry $macros {
  set clock [lindex $entry 1]
  if {![dict exists $trees $clock]} {
    dict set trees $clock [tree_nets $clock]
  }
}
set index 0
foreach entry $macros {
  lassign $entry inst clock
  set feeders [lmap pin [macro_feeders [get_cells [$inst getName]] $clock] {clock_arrival $pin $clock $corner}]
  if {![llength $feeders]} {
    error "[$inst getName] has no registers of $clock on its inputs"
  }
  set target [expr {[mean $feeders] - $cts_macro_lead}]

  set iterm [$inst findITerm $cts_macro_pin]
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < [microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]] ? -1 : 1}]
  set x [expr {$pin_x + $side * ($macro_halo + 1.0)}]

  set taps {}
  foreach tree_entry [dict get $trees $clock] {
    lassign $tree_entry net depth
    if {$depth == 0} {
      continue
    }
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    lassign [center_of [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $pin_y)}]
    if {$distance <= $cts_macro_reach} {
      set time [clock_arrival [get_pins "[[$driver getInst] getName]/Y"] $clock $corner]
      lappend taps [list $net $time $distance]
    }
  }
  if {![llength $taps]} {
    error "no tree net of $clock within $cts_macro_reach um of [$inst getName]"
  }

  set buffer [odb::dbInst_create $block [$db findMaster $cts_buffer] "clkbuf_macro_$index"]
  set output [odb::dbNet_create $block "clknet_macro_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [um $x] [um $pin_y]
  $buffer setPlacementStatus PLACED

  set pin [get_pins "[$inst getName]/$cts_macro_pin"]
  set offset $cts_macro_delay
  set best ""
  for {set try 0} {$try < $cts_macro_tries && [llength $taps]} {incr try} {
    set ranked [lsort -real -index 0 [lmap tap $taps {
      lassign $tap net time distance
      list [expr {abs($time + $offset + 0.05 * $distance - $target)}] $tap
    }]]
    set tap [lindex $ranked 0 1]
    set taps [lmap entry [lrange $ranked 1 end] {lindex $entry 1}]
    lassign $tap net time distance
    hook $buffer $net
    estimate_parasitics -placement
    set reached [clock_arrival $pin $clock $corner]
    set offset [expr {$reached - $time - 0.05 * $distance}]
    if {$best eq "" || abs($reached - $target) < abs($best_reached - $target)} {
      set best $net
      set best_reached $reached
    }
  }
  hook $buffer $best
  puts [format "%-40s target %6.1f  reached %6.1f  from %s" [$inst getName] $target $best_reached [$best getName]]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$output getName]]
  incr index
}

# chains again in leaf order, so that most scan inputs take data from a flop on their own leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

# port budgets against the built tree
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_trees [tree_figures]
report_corners "tree built"

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin

# slew and capacitance again, with the hold cells in place
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

report_corners "repaired"
report_trees [tree_figures]
report_macro_leads $cts_macro_pin
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 8_cts
