source [file join [file dirname [info script]] corners.tcl]

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set spread_limit [setting GRAY_SPREAD_LIMIT 150]
set delay_limit [setting GRAY_DELAY_LIMIT 800]
set stage [setting GRAY_STAGE 10_eco]
set spef [setting GRAY_SPEF ""]
# a limit that is no number would compare as text
foreach limit [list $spread_limit $delay_limit] {
  if {![string is double -strict $limit]} {
    error "limit $limit is no number"
  }
}

# pointer width as lane_rx derives it from the buffer depth
set depth [setting ELASTIC_DEPTH 12]
if {![string is integer -strict $depth]} {
  error "ELASTIC_DEPTH $depth is no integer"
}
set span [expr {2 * $depth}]
set bits [expr {$span > 16 ? 5 : ($span > 8 ? 4 : 3)}]

load_corners $stage
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
if {[sta::unit_scale time] != 1e-12} {
  error "the constraints do not give times in ps"
}

# parasitics: the given SPEF at both corners, else estimated from the placement
if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set source "parasitics from $spef"
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
  set source "parasitics estimated from the placement"
}

# objects by the bit index in their names, e.g. u_rx0.write_gray[2]$_DFFE_PP_
proc by_index {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp $pattern [get_full_name $object] -> index]} {
      dict lappend found $index $object
    }
  }
  return $found
}

# launch register and first stage D pin of each bit; an error names what does not match
proc bus_bits {unit pointer bits} {
  set registers [by_index [get_cells -quiet $unit.${pointer}_gray*] [format {^%s\.%s_gray\[(\d+)\]} $unit $pointer]]
  set inputs [by_index [get_pins -quiet $unit.${pointer}_sync*.u_sync.stage1_q*/D] \
    [format {^%s\.%s_sync\[(\d+)\]\.u_sync\.stage1_q} $unit $pointer]]
  if {[dict size $registers] != $bits || [dict size $inputs] != $bits} {
    error "[dict size $registers] launch bits and [dict size $inputs] first stage bits, not $bits"
  }
  set pairs {}
  for {set index 0} {$index < $bits} {incr index} {
    if {![dict exists $registers $index] || ![dict exists $inputs $index]} {
      error "bit $index missing"
    }
    if {[llength [dict get $registers $index]] != 1 || [llength [dict get $inputs $index]] != 1} {
      error "bit $index has more than one launch register or first stage"
    }
    lappend pairs [dict get $registers $index] [dict get $inputs $index]
  }
  return $pairs
}

# rising and falling data arrival after a rising launch edge, midway between early and late,
# so without derates and with the launch clock's latency
proc data_arrivals {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set number {([-0-9.]+)}
  if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival from a rising $clock edge at [get_full_name $pin]"
  }
  return [list [expr {($rise_early + $rise_late) / 2.0}] [expr {($fall_early + $fall_late) / 2.0}]]
}

# late delay from the launch clock pin as the max_delay check counts it, latency ignored
proc launch_delay {register pin corner} {
  set ends [find_timing_paths -from $register -to $pin -scene $corner -path_delay max]
  if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
    error "bit [get_full_name $pin] has no max_delay path"
  }
  return [get_property [lindex $ends 0] arrival]
}

# per bit for the log; a bus that cannot be measured keeps its reason
set lines {}
foreach lane {0 1 2 3} {
  foreach {pointer launch capture} [list write rx_clk$lane core_clk] {
    set bus u_rx$lane.${pointer}_gray
    set problem ""
    if {[catch {bus_bits u_rx$lane $pointer $bits} pairs]} {
      set problem $pairs
      set pairs {}
    }
    foreach corner {slow fast} {
      set count [expr {$problem eq "" ? [llength $pairs] / 2 : "-"}]
      set line [dict create bus $bus launch $launch capture $capture corner $corner count $count \
        spread - delay - problem $problem]
      set times {}
      set delays {}
      if {$problem eq "" && [catch {
        foreach {register pin} $pairs {
          set arrivals [data_arrivals $pin $launch $corner]
          set delay [launch_delay $register $pin $corner]
          puts [format "bit %-45s %-5s arrival rise %7.1f fall %7.1f  delay %7.1f" [get_full_name $pin] $corner {*}$arrivals $delay]
          lappend times {*}$arrivals
          lappend delays $delay
        }
      } message]} {
        dict set line problem $message
      }
      # spread over both edges of every bit
      if {[dict get $line problem] eq ""} {
        dict set line spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        dict set line delay [tcl::mathfunc::max {*}$delays]
      }
      lappend lines $line
    }
  }
}

puts ""
puts "gray pointer buses of $stage, $source"
puts "$bits bits a bus; spread limit $spread_limit ps at the first stage D pins with launch latency,\
  launch to first stage limit $delay_limit ps without it"
puts ""
puts [format "%-17s %-9s %-9s %-5s %4s %8s %8s  %s" bus launch capture corner bits spread delay verdict]
set misses 0
foreach line $lines {
  dict with line {
    if {$problem ne ""} {
      set verdict "FAIL ($problem)"
    } else {
      set missed {}
      if {!($spread <= $spread_limit)} {
        lappend missed spread
      }
      if {!($delay <= $delay_limit)} {
        lappend missed delay
      }
      set verdict [expr {[llength $missed] ? "FAIL ([join $missed {, }])" : "pass"}]
      set spread [format %.1f $spread]
      set delay [format %.1f $delay]
    }
    if {$verdict ne "pass"} {
      incr misses
    }
    puts [format "%-17s %-9s %-9s %-5s %4s %8s %8s  %s" $bus $launch $capture $corner $count $spread $delay $verdict]
  }
}
puts ""
if {$misses} {
  puts "gray report: FAIL, $misses bus and corner lines miss a limit or could not be measured"
  exit 1
}
puts "gray report: pass, every bus meets both limits at both corners"
