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

# hold misses that routing left, mended in place
# Global routing's estimate came up to 28 ps short of the extracted hold slack on a few shift paths.
# Widening the margin at global route to cover it took 17,000 more hold buffers.
remove_fillers
global_route -start_incremental
repair_hold $eco_hold_margin
repair_design
detailed_placement
check_placement
global_route -end_incremental
route_in_box {
  detailed_route -output_drc $results/10_eco.drc.rpt -or_seed $droute_seed -verbose 1
}
puts "router violations: [router_markers $results/10_eco.drc.rpt]"

filler_placement $droute_fill_cells
global_connect
check_placement

# database and views before any extraction, which drops the router's patches
save_stage 10_eco
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells [concat $tap_master $droute_fill_cells] $final/$design.v
