set block [ord::get_db_block]
set db [ord::get_db]

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a buffer or inverter left without loads goes, and so does one that fed only it
proc drop_unloaded {inst} {
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    return
  }
  set feed [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  if {$feed ne "NULL"} {
    drop_unloaded_driver $feed
  }
}

proc drop_unloaded_driver {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    drop_unloaded $inst
  }
}

# chains of placement, by clock port
set record [open $results/7_place.chains]
set placed {}
foreach line [split [read $record] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain port length]} {
    dict lappend placed $port $chain
    dict set members $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend members $chain [string trim $line]
  }
}
close $record

# each chain's scan_in net behind its port buffer, then every scan input freed
set heads {}
set tails {}
dict for {chain names} $members {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "input*" [[$iterm getInst] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  dict set heads $chain $net
  foreach name $names {
    set si [[$block findInst $name] findITerm SI]
    set net [$si getNet]
    $si disconnect
    drop_unloaded_driver $net
  }
  set port_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  if {![string match "output*" [$port_buffer getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  dict set tails $chain [$port_buffer findITerm A]
  set net [[$port_buffer findITerm A] getNet]
  $port_buffer setDoNotTouch 0
  [$port_buffer findITerm A] disconnect
  drop_unloaded_driver $net
}

# leaves of each domain in a serpentine over bands, the flops of a leaf in a nearest-neighbour walk
set listing [open $results/8_cts.chains w]
dict for {port chains} $placed {
  set leaves [dict create]
  foreach chain $chains {
    foreach name [dict get $members $chain] {
      set inst [$block findInst $name]
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set order {}
  dict for {leaf insts} $leaves {
    set xs [lmap inst $insts {lindex [flop_center $inst] 0}]
    set ys [lmap inst $insts {lindex [flop_center $inst] 1}]
    set x [mean $xs]
    set band [expr {int([mean $ys] / $scan_band)}]
    lappend order [list $band [expr {$band % 2 ? -$x : $x}] $insts]
  }
  set flops {}
  lassign [list 0.0 0.0] last_x last_y
  foreach leaf [lsort -integer -index 0 [lsort -real -index 1 $order]] {
    set left [lindex $leaf 2]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach inst $left {
        lassign [flop_center $inst] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lassign [flop_center $inst] last_x last_y
      lappend flops $inst
    }
  }

  set total [llength $flops]
  set count [llength $chains]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set chain_flops [lrange $flops [expr {$total * $part / $count}] [expr {$total * ($part + 1) / $count - 1}]]

    # The chain's leaves from the latest clock to the earliest, so that a shift between leaves
    # launches no earlier than it captures and needs no hold cells. The next leaf is the nearest
    # of those within the tolerance of both the last leaf and the latest one left.
    set chain_leaves [dict create]
    foreach inst $chain_flops {
      dict lappend chain_leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set pending {}
    dict for {leaf insts} $chain_leaves {
      set driver [driver_of [$block findNet $leaf]]
      set time 0.0
      if {$driver ne ""} {
        set time [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $port fast]
      }
      lappend pending [list $time [flop_center [lindex $insts 0]] $insts]
    }
    set pending [lsort -real -decreasing -index 0 $pending]
    set ordered {}
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend ordered $current
    while {[llength $pending]} {
      lassign $current time place
      set best -1
      set best_distance Inf
      set index 0
      set latest [tcl::mathfunc::max {*}[lmap entry $pending {lindex $entry 0}]]
      foreach entry $pending {
        if {[lindex $entry 0] <= $time + $scan_hop_tolerance && [lindex $entry 0] >= $latest - $scan_hop_tolerance} {
          set distance [expr {abs([lindex $entry 1 0] - [lindex $place 0]) + abs([lindex $entry 1 1] - [lindex $place 1])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      if {$best < 0} {
        set best 0
      }
      set current [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lappend ordered $current
    }
    set chain_flops [concat {*}[lmap entry $ordered {lindex $entry 2}]]

    # no chain ends on a synchronizer's first stage
    set index [expr {[llength $chain_flops] - 1}]
    while {$index >= 0 && [string match $scan_sync_first_stage [[lindex $chain_flops $index] getName]]} {
      incr index -1
    }
    set chain_flops [linsert [lreplace $chain_flops $index $index] end [lindex $chain_flops $index]]

    set net [dict get $heads $chain]
    set switches 0
    set previous_leaf ""
    foreach inst $chain_flops {
      [$inst findITerm SI] connect $net
      set iterm [$inst findITerm QN]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_QN"]
        $iterm connect $net
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr switches
      }
      set previous_leaf $leaf
    }

    # scan_out through a buffer by the last flop
    set last [lindex $chain_flops end]
    regexp {_ASAP7_75t_\w+$} [[$last getMaster] getName] suffix
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer ne "NULL"} {
      odb::dbInst_destroy $buffer
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2$suffix] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "scan_out_tail_$chain"]
    [$buffer findITerm Y] connect $output
    [dict get $tails $chain] connect $output
    [[dict get $tails $chain] getInst] setDoNotTouch 1
    $buffer setLocation {*}[lmap value [flop_center $last] {um $value}]
    $buffer setPlacementStatus PLACED

    puts $listing "chain $chain $port [llength $chain_flops]"
    foreach inst $chain_flops {
      puts $listing "  [$inst getName]"
    }
    puts [format "chain %2d  %-8s  %4d flops over %3d leaf changes" $chain $port [llength $chain_flops] $switches]
  }
}
close $listing
