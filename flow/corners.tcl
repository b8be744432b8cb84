source [file join [file dirname [info script]] common.tcl]

# slow and fast corners, the SRAMs' typical views in all
proc read_corners {{corners {slow fast}}} {
  global platform lib_vts lib_groups macro_skew_master macro_bbuf_master
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $lib_vts {
      foreach group $lib_groups {
        # the slow files' releases, since the kit holds two of some fast ones
        foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
          read_liberty -corner $corner [string map [list _SS_ _${tag}_] $file]
        }
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$macro_skew_master.lib
    read_liberty -corner $corner $platform/lib/NLDM/$macro_bbuf_master.lib
  }
  set_dont_use $::dont_use_cells
}

proc load_corners {name {corners {slow fast}}} {
  global results
  read_corners $corners
  read_db $results/$name.odb
  set_routing_layers -signal $::fp_signal_layers -clock $::fp_clock_layers
}

proc report_corners {title} {
  puts "== $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup wns %8.2f tns %10.2f   hold wns %8.2f tns %10.2f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# clock arrival of a rising edge at a pin, midway between early and late, so without derates
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# flip-flop clock pins of a clock: no macros, no clock gates
# Clock gates are nodes of the tree, not sinks. With macros set, the SRAM clock pins count as sinks.
proc flop_clock_pins {clock {macros 0}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    if {$macros || (![get_property $cell is_macro] && ![get_property $cell is_memory])} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean, least and largest flip-flop latency of each clock at each corner
proc tree_figures {{macros 0}} {
  set figures {}
  foreach clock [lmap object [all_clocks] {get_full_name $object}] {
    set pins [flop_clock_pins $clock $macros]
    foreach corner {slow fast} {
      set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
      dict set figures $clock $corner [dict create flops [llength $pins] mean [mean $times] \
        min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times]]
    }
  }
  return $figures
}

proc report_trees {figures} {
  puts [format "%-9s %-5s %6s %8s %8s %8s %8s" tree corner flops mean min max skew]
  dict for {clock corners} $figures {
    dict for {corner values} $corners {
      dict with values {
        puts [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $flops $mean $min $max \
          [expr {$max - $min}]]
      }
    }
  }
}

# registers of a clock that feed a macro's inputs
proc macro_feeders {cell clock} {
  set pins {}
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
    if {[get_property $pin is_register_clock] && $clock in [lmap object [get_property $pin clocks] {get_full_name $object}]} {
      lappend pins $pin
    }
  }
  return $pins
}

# how far each SRAM's clock leads the mean of the registers that feed it
proc report_macro_leads {pin_name} {
  puts [format "%-40s %-9s %11s %11s" macro clock "lead slow" "lead fast"]
  foreach cell [get_cells -filter "is_memory == 1"] {
    set pin [get_pins [get_full_name $cell]/$pin_name]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set feeders [macro_feeders $cell $clock]
    set leads [lmap corner {slow fast} {
      expr {[mean [lmap feeder $feeders {clock_arrival $feeder $clock $corner}]] - [clock_arrival $pin $clock $corner]}
    }]
    puts [format "%-40s %-9s %11.1f %11.1f" [get_full_name $cell] $clock {*}$leads]
  }
}
