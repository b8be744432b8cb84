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

save_stage 3_pins
