source [file join [file dirname [info script]] settings.tcl]

set design lateen_bmp
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set lib_corner SS
set lib_vts {LVT RVT SLVT}
set lib_groups {AO INVBUF OA SEQ SIMPLE}
# repairs add no scan flops, clock gates or flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# Hold repair inserts only the two longest delay cells, with plain buffers barred while it runs. In
# the kit's Liberty HB4xp67 gives three times HB1xp67's delay at FF for 1.75 times its area and 1.2
# times its internal energy a transition, where BUFx2 takes twice HB1xp67's energy for about its
# delay. With HB1xp67 to HB4xp67 and buffers free the routed block took 5,241 cells, with HB2xp67
# to HB4xp67 4,233, and with these two 3,879 (trials O, P and R; R has LVT leaves too).
set hold_cells {HB3xp67_ASAP7* HB4xp67_ASAP7*}
set hold_barred {BUFx*_ASAP7*}

proc read_libraries {} {
  global platform lib_corner lib_vts lib_groups macro_skew_master macro_bbuf_master
  foreach vt $lib_vts {
    foreach group $lib_groups {
      foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] {
        read_liberty $file
      }
    }
  }
  read_liberty $platform/lib/NLDM/$macro_skew_master.lib
  read_liberty $platform/lib/NLDM/$macro_bbuf_master.lib
  set_dont_use $::dont_use_cells
}

proc read_physical {} {
  global platform lib_vts macro_skew_master macro_bbuf_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $lib_vts {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_skew_master.lef
  read_lef $platform/lef/$macro_bbuf_master.lef
}

proc load_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  set_routing_layers -signal $::fp_signal_layers -clock $::fp_clock_layers
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc read_timing {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round(round($value / $grid) * $grid * 1000) / 1000.0}]
}

proc twin_of {name} {
  foreach {plain scan} $::scan_twins {
    if {[regsub "^${plain}(x\\d+_)" $name "${scan}\\1" twin]} {
      return $twin
    }
  }
  return ""
}

proc outline {} {
  global fp_notch_width_share fp_notch_height_share fp_grid fp_core_margin
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set margin $fp_core_margin
  return [dict create width $width height $height margin $margin \
    notch_x [snap [expr {$width * (1.0 - $fp_notch_width_share)}] $fp_grid] \
    notch_y [snap [expr {$height * (1.0 - $fp_notch_height_share)}] $fp_grid] \
    left $margin bottom $margin right [expr {$width - $margin}] top [expr {$height - $margin}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] ? $pin : [continue]}
    }]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      error "clock of [[$iterm getInst] getName] passes through [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# The router takes the die outside the notch as an obstruction that abuts every notch pin, and marks
# each of them. It routes in the bounding box instead, where the notch's own obstructions stand off
# the pins on their layers, and the L is put back after.
proc route_in_box {script} {
  set block [ord::get_db_block]
  set outline [$block getDieAreaPolygon]
  $block setDieArea [$block getDieArea]
  uplevel 1 $script
  $block setDieArea $outline
}

proc router_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Hold repair alone may use the delay cells, where one takes the place of up to four buffers.
# Left free elsewhere, they replaced the port buffers.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  set_dont_use $::hold_barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $::hold_barred
  set_dont_use $::dont_use_cells
  set_dont_use $::hold_cells
}
