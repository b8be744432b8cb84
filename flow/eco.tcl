source [file join [file dirname [info script]] corners.tcl]

load_corners 10_droute {slow fast typical}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# timing from the routed wires
source $platform/setRC.tcl
foreach {layer resistance} $final_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_droute.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $results/10_droute.spef
}

# port budgets from the routed tree, then the loads again under the SDC's set_load
read_timing
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} {
  read_spef -corner $corner $results/10_droute.spef
}
report_corners "routed"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# clock leaves that routing slowed past the slew aim at TT, on a larger buffer
# The tree is built on estimated wires, and the routed leaf nets came out up to 10 ps slower.
set block [ord::get_db_block]
set clock_buffers [lsort -unique [concat [dict keys $eco_clock_upsize] [dict values $eco_clock_upsize]]]
set resized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $eco_clock_upsize [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # leaves only: a larger buffer higher up moves the arrival of a whole branch
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
  if {[llength [lmap master $loads {expr {[$master getName] in $clock_buffers ? $master : [continue]}}]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      with_output_to_variable text {report_slews -scenes typical -digits 2 $pin}
      if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew read at [get_full_name $pin]: $text"
      }
      set worst [expr {max($worst, $rise, $fall)}]
    }
  }
  if {$worst > $eco_clock_slew} {
    set inst [$driver getInst]
    set larger [dict get $eco_clock_upsize [[$inst getMaster] getName]]
    puts [format "%-32s %3d loads  slew %5.1f ps  %s to %s" [$inst getName] [$net getITermCount] $worst \
      [[$inst getMaster] getName] $larger]
    set cell [get_cells [$inst getName]]
    set kept [$inst isDoNotTouch]
    unset_dont_touch $cell
    replace_cell $cell $larger
    if {$kept} {
      set_dont_touch $cell
    }
    lappend resized [$inst getName]
  }
}
puts "clock leaves resized: [llength $resized]"

# Threshold recovery: logic whose paths keep room at SS moves from SLVT and LVT to its RVT twin,
# of the same footprint and pins, so no wire changes. In the kit's TT Liberty a BUFx3 in RVT takes
# about a sixth less internal energy a transition than in SLVT, and 7% less input capacitance. Clock
# buffers and gates keep their flavour, since a slower tree moves every arrival. The batch goes in
# at once; cells on the paths that then fall under the floor go back, round by round.
proc pin_room {inst} {
  set worst Inf
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] in {CLK}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
proc swap_cell {name master} {
  set cell [get_cells $name]
  set inst [[ord::get_db_block] findInst $name]
  set kept [$inst isDoNotTouch]
  unset_dont_touch $cell
  replace_cell $cell $master
  if {$kept} {
    set_dont_touch $cell
  }
}
set db [ord::get_db]
set vt_swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base flavour]} {
    continue
  }
  if {[llength [lmap pattern $eco_vt_keep {expr {[string match $pattern $base] ? 1 : [continue]}}]] ||
      [$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [pin_room $inst] < $eco_vt_room} {
    continue
  }
  dict set vt_swapped [$inst getName] $master
}
dict for {name master} $vt_swapped {
  swap_cell $name [regsub {_ASAP7_75t_(SL|L)$} $master _ASAP7_75t_R]
}
puts "threshold recovery: [dict size $vt_swapped] cells to RVT"
for {set round 0} {$round < 8} {incr round} {
  set back {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_vt_floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [dict exists $vt_swapped [set name [get_full_name $cell]]]} {
        lappend back $name
      }
    }
  }
  set back [lsort -unique $back]
  if {![llength $back]} {
    break
  }
  foreach name $back {
    swap_cell $name [dict get $vt_swapped $name]
    dict unset vt_swapped $name
  }
  puts "threshold recovery round $round: [llength $back] cells back"
}
puts "threshold recovery: [dict size $vt_swapped] cells stay in RVT"
report_corners "after threshold recovery"

# setup and hold misses that routing left, mended in place
# Global routing's estimate came up to 28 ps short of the extracted hold slack on a few shift paths.
# Widening the margin at global route to cover it took 17,000 more hold buffers. Setup at SS has
# come out up to 15 ps under global route's once routed.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
repair_design
detailed_placement
check_placement
global_route -end_incremental
route_in_box {
  detailed_route -output_drc $results/10_eco.drc.rpt -or_seed $droute_seed -verbose 1
}
puts "router violations: [router_markers $results/10_eco.drc.rpt]"

# Hold cells with room, read on the routed wires of the ECO's own cells
# The repair above reads the parasitics from before its cells and wires, and gives most endpoints
# more delay than the margin asks: on trial S the median hold cell of the ECO kept 48 to 53 ps of
# slack at FF once routed, where an HB3xp67 gives some 30 ps. So the routed block is extracted
# again, and each hold cell whose worst early path keeps the margin without the cell's own delay
# at every corner is taken out, the roomiest first, one at a time on the timing that the earlier
# ones left. An endpoint that then stands under the margin gets one hold cell at its pin, and the
# changed nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_eco_first.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $results/10_eco_first.spef
}
report_corners "routed with the ECO's hold cells"

# the least slack over the corners that a hold cell's worst early path keeps without the cell's delay
proc hold_room {name} {
  set room ""
  foreach scene {slow fast typical} {
    set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene]
    if {![llength $ends]} {
      return ""
    }
    set end [lindex $ends 0]
    set delay ""
    set previous ""
    foreach point [get_property $end points] {
      set arrival [get_property $point arrival]
      if {[get_full_name [get_property $point pin]] eq "$name/Y"} {
        set delay [expr {$arrival - $previous}]
        break
      }
      set previous $arrival
    }
    if {$delay eq "" || $previous eq ""} {
      return ""
    }
    set left [expr {[get_property $end slack] - $delay}]
    if {$room eq "" || $left < $room} {
      set room $left
    }
  }
  return $room
}

set released {}
set hold_total 0
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || ![string match HB*xp67_ASAP7* [[$inst getMaster] getName]]} {
    continue
  }
  incr hold_total
  set slack [get_property [get_pins $name/Y] slack_min]
  if {$slack >= $eco_hold_margin + $eco_hold_release_guard} {
    lappend candidates [list $name $slack]
  }
}
# one at a time, the roomiest first, each judged on the timing that the earlier ones left
global_route -start_incremental
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
  if {[get_property [get_pins $name/Y] slack_min] < $eco_hold_margin + $eco_hold_release_guard} {
    continue
  }
  set room [hold_room $name]
  if {$room eq "" || $room < $eco_hold_margin + $eco_hold_release_guard} {
    continue
  }
  remove_buffers $name
  lappend released $name
}
puts "hold cells with room: [llength $released] of $hold_total released"
report_corners "after hold cell release"
# Endpoints that the release left under the margin get one hold cell each, right at the pin: the
# repair, run here, put 1,305 cells in for 22 endpoints that stood 3 ps under the margin.
set mended 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach scene {slow fast typical} {
    foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -scenes $scene -group_path_count 5000 \
        -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $end endpoint]]
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $eco_hold_mend_cell -load_pins [get_pins $pin] -buffer_name hold -net_name hold_net
    incr mended
  }
  puts "hold mend round $round: [llength $pins] endpoints"
}
puts "hold cells put back at endpoints: $mended"
report_corners "after the hold mend"
if {[llength $released] || $mended} {
  detailed_placement
  check_placement
  global_route -end_incremental
  route_in_box {
    detailed_route -output_drc $results/10_eco.drc.rpt -or_seed $droute_seed -verbose 1
  }
  puts "router violations after the release: [router_markers $results/10_eco.drc.rpt]"
} else {
  global_route -end_incremental
}

filler_placement $droute_fill_cells
global_connect
check_placement

# database and views before any extraction, which drops the router's patches
save_stage 10_eco
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells [concat $tap_master $droute_fill_cells] $final/$design.v
