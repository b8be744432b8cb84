set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a driver left without loads goes, and so does what fed only it
proc sweep {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      sweep [$driver getInst]
    }
  }
}

# scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] has no chain for its clock ($port)"
  }
  dict lappend domains $port $inst
}

# chains by location, a serpentine over bands of rows
set scan_en [[$block findBTerm scan_en] getNet]
set listing [open $results/7_place.chains w]
set chain 0
foreach {port count} $scan_chains {
  set flops {}
  foreach inst [dict get $domains $port] {
    lassign [center $inst] x y
    set band [expr {int($y / $scan_band)}]
    lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set flops [lmap flop [lsort -integer -index 0 [lsort -real -index 1 $flops]] {lindex $flop 2}]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set members [lrange $flops $first $last]
    if {[llength $members] > $scan_max_length} {
      puts "warning: chain $chain on $port holds [llength $members] flops, over $scan_max_length"
    }

    # no chain ends on a synchronizer's first stage
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && [string match $scan_sync_first_stage [[lindex $members $index] getName]]} {
      incr index -1
    }
    if {$index >= 0} {
      set members [linsert [lreplace $members $index $index] end [lindex $members $index]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set length 0.0
    set previous ""
    foreach inst $members {
      [$inst findITerm SI] connect $net
      if {[[$inst findITerm SE] getNet] eq "NULL"} {
        [$inst findITerm SE] connect $scan_en
      }
      if {$previous ne ""} {
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set net [output_net $inst QN]
      set previous $inst
    }

    # scan_out leaves its tie and takes the chain through a buffer by the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $scan_out connect $port_net
    }
    set driver [driver_of $port_net]
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      sweep $tie
    }
    regexp {_ASAP7_75t_\w+$} [[$previous getMaster] getName] suffix
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2$suffix] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[lmap value [center $previous] {um $value}]
    $buffer setPlacementStatus PLACED

    puts $listing "chain $chain $port [llength $members]"
    foreach inst $members {
      puts $listing "  [$inst getName]"
    }
    puts [format "chain %2d  %-8s  %4d flops  %7.0f um  %s .. %s" $chain $port [llength $members] \
      $length [[lindex $members 0] getName] [$previous getName]]
    incr chain
  }
}
close $listing
global_connect
