source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros
set block [ord::get_db_block]
set fp [outline]
dict with fp {}

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(?:\\\[(\\d+)\\\])?\$" [$bterm getName] -> index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc on_track {value tracks} {
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  return [microns [expr {$origin + round(([um $value] - $origin) / double($step)) * $step}]]
}

# spreads pins evenly from one point to another along an edge, alternating layers
proc place_row {names layers from to} {
  global pin_length
  lassign $from x0 y0
  lassign $to x1 y1
  set count [llength $names]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set share [expr {$count == 1 ? 0.5 : double($index) / ($count - 1)}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set width [microns [$layer getWidth]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set y [on_track $y [$grid getGridY]]
      set size [list $pin_length $width]
    } else {
      set x [on_track $x [$grid getGridX]]
      set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
    incr index
  }
}

set inset [expr {$pin_length / 2.0}]
set gap $pin_edge_margin

# lanes on the west edge, lane 0 to the north
set band [expr {$height / 4.0}]
foreach lane {0 1 2 3} {
  set data [bus serdes${lane}_data]
  set names [concat [lrange $data 0 49] serdes${lane}_valid rx_clk$lane rx_rst${lane}_n [lrange $data 50 end]]
  set north [expr {$height - $lane * $band - $gap}]
  set south [expr {$height - ($lane + 1) * $band + $gap}]
  place_row $names $pin_layers_west [list $inset $north] [list $inset $south]
}

# codeword stream on the notch's west face
set names [concat [bus dec_cw_data] dec_cw_valid dec_cw_start [bus dec_cw_offset]]
place_row $names $pin_layers_notch_west \
  [list [expr {$notch_x - $inset}] [expr {$notch_y + $gap}]] \
  [list [expr {$notch_x - $inset}] [expr {$height - $gap}]]

# decoded blocks on the notch's south face
set names [concat [bus dec_blk_data] [bus dec_blk_valid]]
place_row $names $pin_layers_notch_south \
  [list [expr {$notch_x + $gap}] [expr {$notch_y - $inset}]] \
  [list [expr {$width - $gap}] [expr {$notch_y - $inset}]]

# framer and DPLL on the east edge of the lower arm
set names [concat [bus frm_data] frm_valid frm_pull [bus dpll_phase]]
place_row $names $pin_layers_east \
  [list [expr {$width - $inset}] $gap] \
  [list [expr {$width - $inset}] [expr {$notch_y - $gap}]]

# test ports, core clock and reset, configuration on the south edge
set names {}
foreach scan_in [bus scan_in] scan_out [bus scan_out] {
  lappend names $scan_in $scan_out
}
lappend names scan_en scan_mode
place_row $names $pin_layers_south [list $gap $inset] [list [expr {$notch_x - 3 * $gap}] $inset]
place_row {core_rst_n core_clk} $pin_layers_south \
  [list [expr {$notch_x - 1.0}] $inset] [list $notch_x $inset]
set names [concat [bus cfg_in_data] cfg_in_valid cfg_in_last cfg_in_ready \
  [bus cfg_out_data] cfg_out_valid cfg_out_last cfg_out_ready]
place_row $names $pin_layers_south [list [expr {$notch_x + 3 * $gap}] $inset] [list [expr {$width - $gap}] $inset]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {$unplaced ne {}} {
  error "ports left unplaced: $unplaced"
}

# Detailed routing runs with the die set to the bounding box (route_in_box), where the notch
# obstruction stands notch_standoff off a face on its pin layer, and sign-off takes the face as an
# obstruction, to which a wire needs the wide spacing. An obstruction at the face would need that
# spacing from the pins too. So every track of the pin layer that holds no pin is blocked inside the
# die by a piece of the layer's own width (narrow shapes, with the plain spacing to the pins beside
# them), set back by notch_track_setback from the face, clear of the pins' end-of-line keep-out.
# A wire of another net then ends at least the setback, the piece and its end-to-end spacing short
# of the face; the pin layer's wires run across the face, so none can turn along it.
proc block_face_tracks {layer_name face from to} {
  global notch_track_setback notch_track_block
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  set face_dbu [um $face]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical && [$box yMax] == $face_dbu} {
          dict set pins [expr {([$box xMin] + [$box xMax]) / 2}] 1
        } elseif {!$vertical && [$box xMax] == $face_dbu} {
          dict set pins [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
      }
    }
  }
  if {[dict size $pins] == 0} {
    error "no $layer_name pin on the notch face at $face"
  }
  set near [um [expr {$face - $notch_track_setback}]]
  set far [um [expr {$face - $notch_track_setback - $notch_track_block}]]
  set pieces 0
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track - $half < [um $from] || $track + $half > [um $to] || [dict exists $pins $track]} {
      continue
    }
    if {$vertical} {
      odb::dbObstruction_create $block $layer [expr {$track - $half}] $far [expr {$track + $half}] $near
    } else {
      odb::dbObstruction_create $block $layer $far [expr {$track - $half}] $near [expr {$track + $half}]
    }
    incr pieces
  }
  puts [format "%s at the notch face %.3f um: %d pins, %d other tracks blocked" \
    $layer_name $face [dict size $pins] $pieces]
  if {$pieces == 0} {
    error "no track blocked on $layer_name at the notch face"
  }
}
foreach layer $pin_layers_notch_south {
  block_face_tracks $layer $notch_y $notch_x $width
}
foreach layer $pin_layers_notch_west {
  block_face_tracks $layer $notch_x $notch_y $height
}

save_stage 3_pins
