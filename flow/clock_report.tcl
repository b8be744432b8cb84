source [file join [file dirname [info script]] corners.tcl]

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set stage [setting CLOCK_STAGE 10_eco]
set spef [setting CLOCK_SPEF ""]
set insertion_limit [setting CLOCK_INSERTION_LIMIT $clock_insertion_limit]
set skew_limit [setting CLOCK_SKEW_LIMIT $clock_skew_limit]
set slew_limit [setting CLOCK_SLEW_LIMIT $clock_slew_limit]
# every: the SRAM clock pins count as sinks too
set macros [expr {[setting CLOCK_SINKS flops] eq "every"}]
set sinks_name [expr {$macros ? "every sink, SRAM clock pins included" : "flip-flop clock pins"}]

load_corners $stage {slow fast typical}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# parasitics: the stage's SPEF, else extracted from its wires, else estimated from the placement
set routed [expr {[[[[ord::get_db_block] findBTerm core_clk] getNet] getWire] ne "NULL"}]
if {$spef eq "" && $routed} {
  set spef $results/$stage.clocks.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
if {$spef ne ""} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
  set source "parasitics from $spef"
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
  set source "parasitics estimated from the placement"
}

puts "clock trees of $stage, $source"
puts "insertion limit $insertion_limit ps, skew limit $skew_limit ps over $sinks_name, slew limit $slew_limit ps at TT"
puts ""
puts [format "%-9s %-5s %6s %8s %8s %8s %8s  %s" tree corner sinks mean min max skew verdict]
set misses 0
dict for {clock corners} [tree_figures $macros] {
  dict for {corner values} $corners {
    dict with values {
      set skew [expr {$max - $min}]
      set verdict pass
      if {$max > $insertion_limit || $skew > $skew_limit} {
        set verdict "MISS"
        incr misses
      }
      puts [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $corner $flops $mean $min $max $skew $verdict]
    }
  }
}
puts ""

# over every sink, the leads are the whole story: the rest is the flip-flop report's
if {$macros} {
  report_macro_leads $cts_macro_pin
  puts ""
  if {$misses} {
    puts "clock report over every sink: $misses tree and corner figures miss their limits"
    exit 1
  }
  puts "clock report over every sink: every tree meets its limits"
  exit 0
}

# where each tree's flip-flops and buffers lie
puts [format "%-9s %7s %7s  %s" tree flops buffers "extent x0 y0 x1 y1 (um)"]
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  set xs {}
  set ys {}
  set sinks [flop_clock_pins $clock]
  set insts [lmap pin $sinks {[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]}]
  set buffers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match "*_$clock*" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend insts [$iterm getInst]
        incr buffers
      }
    }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
  }
  puts [format "%-9s %7d %7d  %7.1f %7.1f %7.1f %7.1f" $clock [llength $sinks] $buffers \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
puts ""
report_macro_leads $cts_macro_pin
puts ""

# clock slew at every register clock pin, macros included, at TT
puts [format "%-9s %7s %10s  %-8s %s" tree pins "slew TT" verdict "worst pin"]
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text {report_slews -scenes typical -digits 2 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "no slew read at [get_full_name $pin]: $text"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set verdict pass
  if {$worst > $slew_limit} {
    set verdict MISS
    incr misses
  }
  puts [format "%-9s %7d %10.2f  %-8s %s" $clock [llength [all_registers -clock $clock -clock_pins]] $worst $verdict $worst_pin]
}
puts ""
if {$misses} {
  puts "clock report: $misses tree and corner figures miss their limits"
  exit 1
}
puts "clock report: every tree meets its limits"
