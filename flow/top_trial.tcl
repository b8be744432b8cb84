set platform $::env(PLATFORM_DIR)
set trial $::env(TRIAL_DIR)
set arrangement $::env(TRIAL_ARRANGEMENT)
set lane_bus serdes0

read_lef $trial/tech.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $trial/rs_decoder_standin.lef

set db [ord::get_db]
set tech [$db getTech]
set block_master [$db findMaster lateen_bmp]
set decoder_master [$db findMaster rs_decoder_standin]
set units [$tech getDbUnitsPerMicron]
set width [$block_master getWidth]
set height [$block_master getHeight]

# instances: orientation, column, row
# R0 has the notch at the northeast, MX at the southeast, MY at the northwest, R180 at the southwest.
set layouts {
  single {{R0 0 0}}
  column {{R0 0 0} {R0 0 1} {R0 0 2} {R0 0 3}}
  paired {{R0 0 0} {MX 0 1} {R0 0 2} {MX 0 3}}
  square {{R0 0 0} {MY 1 0} {MX 0 1} {R180 1 1}}
}
set places [dict get $layouts $arrangement]

# the top's edge margin and channels, on a common step of the M4 to M7 tracks
set step [expr {round(0.192 * $units)}]
set margin [expr {10.8 * $units}]
set channel [expr {21.6 * $units}]
proc snap_up {value} {
  global step
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
set columns [expr {1 + [tcl::mathfunc::max {*}[lmap place $places {lindex $place 1}]]}]
set rows [expr {1 + [tcl::mathfunc::max {*}[lmap place $places {lindex $place 2}]]}]
set pitch_x [snap_up [expr {$width + $channel}]]
set pitch_y [snap_up [expr {$height + $channel}]]
set origin [snap_up $margin]
set die_x [expr {2 * $origin + ($columns - 1) * $pitch_x + $width}]
set die_y [expr {2 * $origin + ($rows - 1) * $pitch_y + $height}]

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::Rect x 0 0 $die_x $die_y]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# a box in a master's own frame, after the instance's orientation at a location
proc place_box {box master orient x y} {
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
  }
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

proc overlap_boxes {inst} {
  set boxes {}
  set master [$inst getMaster]
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "OVERLAP"} {
      set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      set bbox [$inst getBBox]
      lappend boxes [place_box $box $master [$inst getOrient] [$bbox xMin] [$bbox yMin]]
    }
  }
  if {$boxes eq {}} {
    set bbox [$inst getBBox]
    lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  return $boxes
}

# block and decoder, the decoder in the block's notch at the box corner
set decoder_box [list [expr {$width - [$decoder_master getWidth]}] [expr {$height - [$decoder_master getHeight]}] \
  $width $height]
# A mirrored block's pins land on the top's tracks of a layer only where the block's origin
# is 2 offset - size from a track, so each mirrored axis is aligned for its busiest pin layer.
proc flip_shift {layer_name axis size} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  return [expr {((2 * $first - $size) % $pitch + $pitch) % $pitch}]
}
set flip_layer_x M5
set flip_layer_y M6

set ports {}
foreach place $places {
  lassign $place orient column row
  set index [llength $ports]
  set x [expr {$origin + $column * $pitch_x}]
  set y [expr {$origin + $row * $pitch_y}]
  if {$orient in {MY R180}} {
    incr x [flip_shift $flip_layer_x x $width]
  }
  if {$orient in {MX R180}} {
    incr y [flip_shift $flip_layer_y y $height]
  }
  set port [odb::dbInst_create $block $block_master port$index]
  $port setOrient $orient
  $port setLocation $x $y
  $port setPlacementStatus FIRM
  set decoder [odb::dbInst_create $block $decoder_master decoder$index]
  $decoder setOrient $orient
  lassign [place_box $decoder_box $block_master $orient $x $y] x0 y0
  $decoder setLocation $x0 $y0
  $decoder setPlacementStatus FIRM
  lappend ports [list $port $decoder]
  puts [format "port%d %s at %.3f %.3f, decoder at %.3f %.3f" $index $orient \
    [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[lindex [$mpin getGeometry] 0] getTechLayer]
}

# routed nets: notch pins to the decoder, the lane bus to ports at the nearer side edge
set routed {}
foreach pair $ports {
  lassign $pair port decoder
  set index [string range [$port getName] 4 end]
  foreach iterm [$decoder getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [odb::dbNet_create $block "p${index}_$name"]
    $iterm connect $net
    [$port findITerm $name] connect $net
    lappend routed $net
  }
  foreach iterm [$port getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp "^(${lane_bus}_.*|rx_clk0|rx_rst0_n)\$" $name]} {
      continue
    }
    set net [odb::dbNet_create $block "p${index}_$name"]
    $iterm connect $net
    set bterm [odb::dbBTerm_create $net "p${index}_$name"]
    $bterm setIoType [[$iterm getMTerm] getIoType]
    set pin [odb::dbBPin_create $bterm]
    set layer [pin_layer $iterm]
    set box [$iterm getBBox]
    set length [expr {[$box xMax] - [$box xMin]}]
    if {[$box xMin] < $die_x / 2} {
      odb::dbBox_create $pin $layer 0 [$box yMin] $length [$box yMax]
    } else {
      odb::dbBox_create $pin $layer [expr {$die_x - $length}] [$box yMin] $die_x [$box yMax]
    }
    $pin setPlacementStatus FIRM
    lappend routed $net
  }
}
puts "routed nets: [llength $routed]"

# every other block pin to a stub port just outside its face
# The router looks for access only on pins of nets with two ends or more, so the stub gives each
# pin a second end, on its own layer and track.
proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set stub_gap [expr {round(1.0 * $units)}]
set stubs 0
foreach pair $ports {
  set port [lindex $pair 0]
  set index [string range [$port getName] 4 end]
  set outline [overlap_boxes $port]
  foreach iterm [$port getITerms] {
    if {[$iterm getNet] ne "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name "p${index}_[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set layer [pin_layer $iterm]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set length [expr {$x1 - $x0}]
      if {[inside $outline [expr {$x0 - 1}] [expr {($y0 + $y1) / 2}]]} {
        set x0 [expr {$x1 + $stub_gap}]
      } else {
        set x0 [expr {$x0 - $stub_gap - $length}]
      }
      set x1 [expr {$x0 + $length}]
    } else {
      set length [expr {$y1 - $y0}]
      if {[inside $outline [expr {($x0 + $x1) / 2}] [expr {$y0 - 1}]]} {
        set y0 [expr {$y1 + $stub_gap}]
      } else {
        set y0 [expr {$y0 - $stub_gap - $length}]
      }
      set y1 [expr {$y0 + $length}]
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    set bterm [odb::dbBTerm_create $net $name]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    lappend routed $net
    incr stubs
  }
}
puts "block pins to stub ports: $stubs"

# block pins off the top's tracks, by layer
proc off_track {inst} {
  set block [$inst getBlock]
  set counts {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [pin_layer $iterm]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set box [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    if {($center - $first) % $pitch != 0} {
      dict incr counts [$layer getName]
    }
  }
  return [expr {$counts eq {} ? "none" : $counts}]
}
foreach pair $ports {
  lassign $pair port decoder
  puts "[$port getName] [$port getOrient]: pins off the top's tracks: [off_track $port]"
}

# decoders inside their notches
set failures {}
set insts [$block getInsts]
for {set i 0} {$i < [llength $insts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
    set a [lindex $insts $i]
    set b [lindex $insts $j]
    foreach box_a [overlap_boxes $a] {
      foreach box_b [overlap_boxes $b] {
        lassign $box_a ax0 ay0 ax1 ay1
        lassign $box_b bx0 by0 bx1 by1
        if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
          lappend failures "[$a getName] overlaps [$b getName]"
        }
      }
    }
  }
}
foreach pair $ports {
  lassign $pair port decoder
  set outer [$port getBBox]
  set inner [$decoder getBBox]
  if {[$inner xMin] < [$outer xMin] || [$inner yMin] < [$outer yMin] ||
      [$inner xMax] > [$outer xMax] || [$inner yMax] > [$outer yMax]} {
    lappend failures "[$decoder getName] is not inside the box of [$port getName]"
  }
}
puts "overlap check: [expr {$failures eq {} ? "pass" : "FAIL"}]"

# pin access from outside for every pin of every block
set marker_count "not routed"
if {[catch {pin_access} message]} {
  puts "pin access: fails ($message)"
  lappend failures "pins without access ($message)"
} else {
  puts "pin access: every pin has access"

  global_route -allow_congestion
  set markers $trial/${arrangement}_markers.rpt
  file delete $markers
  detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 -verbose 0

  set marker_count 0
  if {[file exists $markers]} {
    set file [open $markers]
    set marker_count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "router markers: $marker_count"
  if {$marker_count > 0} {
    lappend failures "$marker_count router markers in $markers"
  }

  set unrouted [lmap net $routed {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  puts "routed nets without wire: [llength $unrouted] of [llength $routed]"
  if {$unrouted ne {}} {
    lappend failures "unrouted: [lrange $unrouted 0 9]"
  }
  if {![design_is_routed -verbose]} {
    lappend failures "the design is not completely routed"
  }
}

write_def $trial/${arrangement}.def

foreach failure $failures {
  puts "FAIL $failure"
}
puts "top trial $arrangement: [expr {$failures eq {} ? "PASS" : "FAIL"}], [llength $places] blocks,\
  [llength $routed] nets, $marker_count markers"
if {$failures ne {}} {
  exit 1
}
