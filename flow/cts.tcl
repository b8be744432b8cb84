source [file join [file dirname [info script]] corners.tcl]

load_corners 7_place
read_timing
set_wire_rc -clock -layer $cts_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Slew repair in placement strung 13 to 28 buffers on the wire of a lane reset from the west edge,
# up to 610 ps of the reset's 800 ps bound, so those buffers go, and each reset port gets one
# buffer by its pin below.
set chained {}
foreach port $reset_ports {
  set level [list [[$block findBTerm $port] getNet]]
  while {[llength $level]} {
    set level [lassign $level net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "load_slew*" [$inst getName]]} {
        lappend chained [$inst getName]
        lappend level [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $chained]} {
  remove_buffers {*}[lsort -unique $chained]
}

# a buffer at every port but the clocks
buffer_ports -inputs -outputs
# Repair may otherwise take a port buffer out again and leave the port on bare logic. The wire
# between a port and its buffer stays bare too.
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName] -> kind]} {
    set_dont_touch [get_cells [$inst getName]]
    set port_net [[$inst findITerm [expr {$kind eq "input" ? "A" : "Y"}]] getNet]
    set_dont_touch [get_nets [$port_net getName]]
  }
}

# Each reset port gets a buffer by its pin, which drives the bypass gate across the lane's area
# with no repair on either wire.
foreach port $reset_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [lindex $loads 0]]} {
    set buffer [$block findInst [lindex $loads 0]]
  } else {
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $reset_port_buffer \
      -location [list $x $y] -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set buffer [$block findInst [get_full_name $buffer]]
  }
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}

# each clock gate at the middle of the registers that it clocks
# The tree builder roots a gated branch at its registers' middle and leaves the gate where the
# placer put it, by its enable logic. On the first layout with gates on the stream's output
# registers, a skew-buffer hold gate stood 60 um from its branch's root, its ICGx1 drove that wire
# at 160 ps of slew, and its 105 registers came 100 ps after the tree's mean at SS.
foreach inst [$block getInsts] {
  if {![string match $cts_gate_master [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}

detailed_placement
estimate_parasitics -placement

# nets of a tree from its port down through the tree's own buffers, each with its depth
proc tree_nets {port} {
  global cts_buffer cts_root_buffer cts_leaf_buffer
  set found {}
  set level [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set depth 0} {[llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      lappend found [list $net $depth]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in [list $cts_buffer $cts_root_buffer $cts_leaf_buffer]} {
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

# Leaves in LVT: in the kit's TT Liberty a BUFx12 in LVT takes a fifth less internal energy a
# transition than in SLVT, for 2 ps more delay. Sign-off's power of trial O put 7.8 mW in the
# clock buffers, most of it in the leaves. The upper levels stay in SLVT, where each level's delay
# counts towards the insertion limit.
set leaf_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $cts_buffer} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in [list $cts_buffer $cts_root_buffer]} {
      set leaf 0
    }
  }
  if {$leaf} {
    [$driver getInst] swapMaster [$db findMaster $cts_leaf_buffer]
    incr leaf_swaps
  }
}
puts "clock leaves in $cts_leaf_buffer: $leaf_swaps"
estimate_parasitics -placement

# A new buffer drives the given clock pins and is hooked to the tree net that brings them nearest
# the target arrival. Tree nets are tried in turn, each the one whose arrival, with the buffer and
# wire delay last measured, comes nearest the target, and the best is kept.
proc hook {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set buffer_index 0
# how far some pins' mean arrival misses a target, or the larger miss of two corners
proc hook_miss {measured clock corner target second} {
  set miss [expr {abs([mean [lmap pin $measured {clock_arrival $pin $clock $corner}]] - $target)}]
  if {[llength $second]} {
    lassign $second corner2 target2 weight2
    set miss2 [expr {$weight2 * abs([mean [lmap pin $measured {clock_arrival $pin $clock $corner2}]] - $target2)}]
    set miss [expr {max($miss, $miss2)}]
  }
  return $miss
}
# With a second corner given as {corner target weight}, a tap is judged by the larger of the two
# misses, the second one weighted.
proc hook_to_target {iterms measured clock corner target x y offset {master ""} {at_tap 0} {second {}}} {
  global block db cts_buffer cts_macro_reach cts_macro_tries trees buffer_index
  if {$master eq ""} {
    set master $cts_buffer
  }
  set taps {}
  foreach tree_entry [dict get $trees $clock] {
    lassign $tree_entry net depth
    if {$depth == 0} {
      continue
    }
    set driver [driver_of $net]
    lassign [center_of [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $cts_macro_reach} {
      set time [clock_arrival [get_pins "[[$driver getInst] getName]/Y"] $clock $corner]
      lappend taps [list $net $time $distance $driver_x $driver_y]
    }
  }
  if {![llength $taps]} {
    error "no tree net of $clock within $cts_macro_reach um of $x $y"
  }

  # where the pins stand now, to go back to if no tap does better
  set original [lmap iterm $iterms {$iterm getNet}]
  set start ""
  if {[lsearch -exact $original NULL] < 0} {
    set start [mean [lmap pin $measured {clock_arrival $pin $clock $corner}]]
    set start_miss [hook_miss $measured $clock $corner $target $second]
  }

  set buffer [odb::dbInst_create $block [$db findMaster $master] "clkbuf_hook_$buffer_index"]
  set output [odb::dbNet_create $block "clknet_hook_$buffer_index"]
  incr buffer_index
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $output
  }
  $buffer setLocation [um $x] [um $y]
  $buffer setPlacementStatus PLACED

  set best ""
  for {set try 0} {$try < $cts_macro_tries && [llength $taps]} {incr try} {
    set ranked [lsort -real -index 0 [lmap tap $taps {
      lassign $tap net time distance
      list [expr {abs($time + $offset + 0.05 * $distance - $target)}] $tap
    }]]
    set tap [lindex $ranked 0 1]
    set taps [lmap entry [lrange $ranked 1 end] {lindex $entry 1}]
    lassign $tap net time distance tap_x tap_y
    if {$at_tap} {
      $buffer setLocation [um $tap_x] [um $tap_y]
    }
    hook $buffer $net
    estimate_parasitics -placement
    set reached [mean [lmap pin $measured {clock_arrival $pin $clock $corner}]]
    set miss [hook_miss $measured $clock $corner $target $second]
    set offset [expr {$reached - $time - 0.05 * $distance}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_reached $reached
      set best_miss $miss
      set best_place [$buffer getLocation]
    }
  }
  if {$start ne "" && $best_miss >= $start_miss} {
    foreach iterm $iterms net $original {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    return [list "" $start [[lindex $original 0] getName]]
  }
  $buffer setLocation {*}$best_place
  hook $buffer $best
  estimate_parasitics -placement
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$output getName]]
  return [list [$buffer getName] $best_reached [$best getName]]
}

set trees [dict create]
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  dict set trees $clock [tree_nets $clock]
}

# port budgets against the tree as built
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan shift paths are left out of these measures: the chains are stitched again below.
set_case_analysis 0 [get_ports scan_en]

# worst hold slack at the fast corner to some pins, or from or to some registers at every corner
proc worst_hold {pins} {
  with_output_to_variable text {report_checks -path_delay min -scenes fast -to $pins -group_path_count 1 -digits 2}
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return ""
  }
  return $slack
}

# the worst hold slack of each endpoint on paths from or to some registers, at every corner
proc hold_slacks {direction cells} {
  with_output_to_variable text {
    report_checks -path_delay min $direction [get_cells $cells] -group_path_count 5000 -endpoint_path_count 1 \
      -format end -digits 2
  }
  return [lmap line [split $text "\n"] {
    expr {![string match "*/SI (*" $line] && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] ? $slack : [continue]}
  }]
}

# The shift that leaves the least hold delay to add, on paths that gain by it and on those that
# lose by it, each counted to the margin.
proc best_shift {gaining losing most} {
  global cts_port_hold_margin
  set best 0.0
  set best_cost Inf
  for {set shift 0.0} {$shift <= $most} {set shift [expr {$shift + 1.0}]} {
    set cost 0.0
    foreach slack $gaining {
      set cost [expr {$cost + max(0.0, $cts_port_hold_margin - $slack - $shift)}]
    }
    foreach slack $losing {
      set cost [expr {$cost + max(0.0, $cts_port_hold_margin - $slack + $shift)}]
    }
    if {$cost < $best_cost - 1e-6} {
      set best $shift
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

# least and greatest arrival of some clock pins
proc arrival_span {pins clock corner} {
  set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Room for a shift inside the specification's skew, with the tree as built, at both corners. A
# shift is taken at FF and grows with the latency at SS.
proc skew_room {pins clock direction} {
  global before cts_skew_budget
  set room 1000.0
  foreach corner {fast slow} {
    lassign [arrival_span $pins $clock $corner] least most
    set tree_min [dict get $before $clock $corner min]
    set tree_max [dict get $before $clock $corner max]
    set scale [expr {[dict get $before $clock $corner mean] / [dict get $before $clock fast mean]}]
    if {$direction eq "later"} {
      set free [expr {$tree_min + $cts_skew_budget - $most}]
    } else {
      set free [expr {$least - ($tree_max - $cts_skew_budget)}]
    }
    set room [expr {min($room, $free / $scale)}]
  }
  return [expr {max(0.0, $room)}]
}

proc worst_setup {direction cells} {
  with_output_to_variable text {report_checks -path_delay max -scenes slow $direction [get_cells $cells] -group_path_count 1 -digits 2}
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return 1000.0
  }
  return $slack
}

# SRAMs on the register tree, ahead of the registers that feed them
# Each hook buffer stands at its SRAM, and the wire to it loads an upper tree net: in trial N the
# tree's mean came 28 ps later at FF. Hooked from the SRAMs' side, with a buffer at the tap driving
# the wire, the SRAMs came up to 130 ps after their targets. So the SRAMs are hooked first, and the
# gated branches and port leaves below are balanced against the tree as the SRAMs leave it.
set corner $cts_macro_corner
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
  set pin [get_pins "[$inst getName]/$cts_macro_pin"]
  lassign [hook_to_target [list $iterm] [list $pin] $clock $corner $target $x $pin_y $cts_macro_delay] buffer reached net
  puts [format "%-40s target %6.1f  reached %6.1f  from %s" [$inst getName] $target $reached $net]
}

# Gated branches against the tree's mean
# The builder balances a gated branch against the rest only coarsely: in trial N the nine leaves
# behind one skew buffer's write gate came 37 ps after the tree's mean at SS, which made most of
# its 86 ps of skew. A gate whose registers' mean misses the tree's mean by more than the setting
# at SS is hooked, by a buffer at its tap, to the tree net that brings them nearest it at both
# corners.
proc gate_registers {inst} {
  global cts_buffer cts_root_buffer cts_leaf_buffer
  set pins {}
  set level [list [[$inst findITerm GCLK] getNet]]
  while {[llength $level]} {
    set level [lassign $level net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] getName] in [list $cts_buffer $cts_root_buffer $cts_leaf_buffer]} {
        lappend level [[$load findITerm Y] getNet]
      } else {
        set pin [get_pins -quiet -of_objects [get_cells [$load getName]] -filter "is_register_clock == 1"]
        if {[llength $pin]} {
          lappend pins [lindex $pin 0]
        }
      }
    }
  }
  return $pins
}

set tree_now [tree_figures]
set cts_macro_tries_kept $cts_macro_tries
set cts_macro_tries $cts_gate_tries
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match $cts_gate_master [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set pins [gate_registers $inst]
  if {![llength $pins]} {
    continue
  }
  set slow_mean [dict get $tree_now $clock slow mean]
  set fast_mean [dict get $tree_now $clock fast mean]
  set now [mean [lmap pin $pins {clock_arrival $pin $clock slow}]]
  if {abs($now - $slow_mean) <= $cts_gate_balance} {
    continue
  }
  lassign [center_of [$inst getBBox]] x y
  lassign [hook_to_target [list [$inst findITerm CLK]] $pins $clock slow $slow_mean $x $y $cts_port_delay "" 1 \
    [list fast $fast_mean [expr {$slow_mean / $fast_mean}]]] buffer reached net
  puts [format "%-40s %4d registers  at SS from %6.1f to %6.1f (tree mean %6.1f) on %s" [$inst getName] [llength $pins] \
    $now $reached $slow_mean [expr {$buffer eq "" ? "its own leaf, unmoved" : $net}]]
}
set cts_macro_tries $cts_macro_tries_kept

# Registers right behind the input ports, on leaves of their own
# An input is timed from the register nearest the mean arrival with a minimum delay of 0, so a
# register behind a port that the tree clocks later needs hold cells on every bit. Each cluster
# that misses the margin at the fast corner gets its own leaf buffer, clocked earlier as far as
# its own loads allow. Clocked at the mean arrival, an input still needs some 30 ps at FF for the
# uncertainty, the derates on two clock paths with nothing in common, the hold time and the
# ECO's margin, so the leaves may lead the mean by a little, well inside sign-off's port skew.
# Neighbouring leaves share a root buffer that is hooked to the tree where it brings them to
# that time. One root adds one load to the tree,
# where a hook for each leaf slowed a whole upper branch.
set data_inputs [get_ports -quiet $cts_port_inputs]
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -levels $cts_port_levels] {
  set cell [get_property $pin instance]
  if {[get_property $pin lib_pin_name] ne "D" || [get_property $cell is_memory]} {
    continue
  }
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  dict lappend port_registers [get_full_name [lindex $clocks 0]] [list [get_full_name $cell] $pin $clock_pin]
}
set before [tree_figures]
set leaf_index 0
dict for {clock registers} $port_registers {
  set located [lmap entry $registers {
    lassign $entry name pin clock_pin
    concat [center_of [[$block findInst $name] getBBox]] [list $entry]
  }]
  set columns [expr {max(1, int(round(sqrt([llength $located] / double($cts_port_cluster)))))}]
  set per_column [expr {int(ceil([llength $located] / double($columns)))}]
  set by_x [lsort -real -index 0 $located]

  # leaves that miss the margin
  set leaves {}
  for {set column 0} {$column < $columns} {incr column} {
    set by_y [lsort -real -index 1 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $by_y]} {incr first $cts_port_cluster} {
      set cluster [lrange $by_y $first [expr {$first + $cts_port_cluster - 1}]]
      set data_pins [lmap entry $cluster {lindex $entry 2 1}]
      set clock_pins [lmap entry $cluster {lindex $entry 2 2}]
      set slack [worst_hold $data_pins]
      if {$slack eq "" || $slack >= $cts_port_hold_margin} {
        continue
      }
      # as early as pays, with the registers' own loads against the ports
      set names [lmap entry $cluster {lindex $entry 2 0}]
      set lead [lindex [best_shift [hold_slacks -to $names] [hold_slacks -from $names] $cts_port_max_lead] 0]
      set now [mean [lmap pin $clock_pins {clock_arrival $pin $clock fast}]]
      set lead [expr {min($lead, [skew_room $clock_pins $clock earlier])}]
      set target [expr {max($now - $lead, [dict get $before $clock fast mean] - $cts_port_mean_lead)}]
      if {$now - $target < $cts_least_shift} {
        continue
      }
      set x [mean [lmap entry $cluster {lindex $entry 0}]]
      set y [mean [lmap entry $cluster {lindex $entry 1}]]

      set leaf [odb::dbInst_create $block [$db findMaster $cts_leaf_buffer] "clkbuf_port_$leaf_index"]
      set net [odb::dbNet_create $block "clknet_port_$leaf_index"]
      incr leaf_index
      $net setSigType CLOCK
      [$leaf findITerm Y] connect $net
      foreach pin $clock_pins {
        set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect $net
      }
      $leaf setLocation [um $x] [um $y]
      $leaf setPlacementStatus PLACED
      lappend leaves [list $x $y $leaf $clock_pins $target $slack [llength $cluster] $now]
    }
  }

  # roots over neighbouring leaves
  set leaves [lsort -real -index 0 $leaves]
  while {[llength $leaves]} {
    set group [list [lindex $leaves 0]]
    set rest {}
    foreach leaf [lrange $leaves 1 end] {
      set xs [lmap entry [concat $group [list $leaf]] {lindex $entry 0}]
      set ys [lmap entry [concat $group [list $leaf]] {lindex $entry 1}]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] < $cts_port_root_fanout && $extent <= $cts_port_root_span} {
        lappend group $leaf
      } else {
        lappend rest $leaf
      }
    }
    set leaves $rest
    set x [mean [lmap entry $group {lindex $entry 0}]]
    set y [mean [lmap entry $group {lindex $entry 1}]]
    set target [mean [lmap entry $group {lindex $entry 4}]]
    set clock_pins [concat {*}[lmap entry $group {lindex $entry 3}]]
    set now [mean [lmap entry $group {lindex $entry 7}]]
    set inputs [lmap entry $group {[lindex $entry 2] findITerm A}]
    # judged at SS too, where a root high in the tree leads more: wire delay doesn't scale with the
    # corner (trial N: 6 ps ahead of the mean at FF came out 36 ps ahead at SS)
    set scale [expr {[dict get $before $clock slow mean] / [dict get $before $clock fast mean]}]
    set target_slow [expr {[dict get $before $clock slow mean] - $scale * ([dict get $before $clock fast mean] - $target)}]
    lassign [hook_to_target $inputs $clock_pins $clock fast $target $x $y [expr {2 * $cts_port_delay}] $cts_root_buffer 1 \
      [list slow $target_slow [expr {1.0 / $scale}]]] buffer reached net
    puts [format "%-18s %2d leaves %3d registers  hold %6.1f  from %6.1f to %6.1f (target %6.1f) on %s" $buffer \
      [llength $group] [llength $clock_pins] [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 5}]] \
      $now $reached $target $net]
    foreach entry $group {
      set leaf [lindex $entry 2]
      set_dont_touch [get_cells [$leaf getName]]
      set_dont_touch [get_nets [[[$leaf findITerm Y] getNet] getName]]
    }
  }
}

# Clock gates, each hooked where its branch leaves the least hold delay to add
# A gated branch is balanced against the rest of the tree only coarsely, and its registers trade
# data with other branches through short paths: the skew buffers' output words reach the symbol
# slip's stream registers through one inverter, and the packer's words the block buffer's tail
# registers directly. A gate moves later or earlier by the shift that leaves the least hold
# delay on the paths out of and into its registers, within the setup slack of the side that
# loses the time.
set gate_names {}
foreach inst [$block getInsts] {
  if {[string match $cts_gate_master [[$inst getMaster] getName]]} {
    lappend gate_names [$inst getName]
  }
}
set tries $cts_macro_tries
set cts_macro_tries $cts_gate_tries
if {$cts_gate_max_lag <= 0} {
  set gate_names {}
}
foreach name [lsort $gate_names] {
  set inst [$block findInst $name]
  set clock_pin [get_pins $name/CLK]
  set clocks [get_property $clock_pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set registers {}
  set level [list [[$inst findITerm GCLK] getNet]]
  while {[llength $level]} {
    set level [lassign $level net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] getName] in [list $cts_buffer $cts_root_buffer $cts_leaf_buffer]} {
        lappend level [[$load findITerm Y] getNet]
      } else {
        lappend registers [$load getName]
      }
    }
  }
  if {![llength $registers]} {
    continue
  }
  set out [hold_slacks -from $registers]
  set in [hold_slacks -to $registers]
  set worst [tcl::mathfunc::min 1000.0 {*}$out {*}$in]
  if {$worst >= $cts_port_hold_margin} {
    continue
  }
  set pins [lmap register $registers {
    expr {[llength [set pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_register_clock == 1"]]] ? [lindex $pin 0] : [continue]}
  }]
  set room_late [expr {min([worst_setup -from $registers] - $cts_gate_setup_margin, [skew_room $pins $clock later])}]
  set room_early [expr {min([worst_setup -to [concat $registers [list $name]]] - $cts_gate_setup_margin, [skew_room $pins $clock earlier])}]
  lassign [best_shift $out $in [expr {max(0.0, min($cts_gate_max_lag, $room_late))}]] lag lag_cost
  lassign [best_shift $in $out [expr {max(0.0, min($cts_gate_max_lag, $room_early))}]] lead lead_cost
  set shift [expr {$lag_cost <= $lead_cost ? $lag : -$lead}]
  if {abs($shift) < $cts_least_shift} {
    continue
  }
  set now [clock_arrival $clock_pin $clock fast]
  set target [expr {$now + $shift}]
  lassign [center_of [$inst getBBox]] x y
  lassign [hook_to_target [list [$inst findITerm CLK]] [list $clock_pin] $clock fast $target $x $y $cts_port_delay] \
    buffer reached net
  puts [format "%-40s %4d registers  hold %6.1f  from %6.1f to %6.1f (target %6.1f) on %s" $name [llength $registers] \
    $worst $now $reached $target [expr {$buffer eq "" ? "its own leaf, unmoved" : $net}]]
}
set cts_macro_tries $tries

unset_case_analysis [get_ports scan_en]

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
