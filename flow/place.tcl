source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan
read_timing

# each reset synchronizer keeps its own bypass inverter and takes scan_mode through a buffer of its own
# Left free, repair merged the five inverters into one INVx1 whose net crossed the die (564 ps at
# SS). With the inverters held, it chained them into the scan_mode tree as inverter pairs instead,
# and left nets of 420 ps between the lanes.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "*.u_bypass_invert" $name]} {
    set sync [string range $name 0 end-[string length ".u_bypass_invert"]]
    set buffer [insert_buffer -buffer_cell $scan_mode_buffer -load_pins [list $name/A $sync.u_bypass/A1] \
      -buffer_name ${sync}.scan_mode_buffer]
    set_dont_touch [get_nets -of_objects [get_pins $name/A]]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
  }
}

# each lane's receive unit in the channel of its skew-buffer group, so that its tree stays there
# The whole unit goes, the read side too: the placer keeps other cells out of a region, so the read
# multiplexer would otherwise sit outside, far from the entries it selects.
set block [ord::get_db_block]
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_rx([0-3])\.} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}
foreach lane {0 1 2 3} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match "u_skew$lane.*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $boxes] != 2} {
    error "lane $lane has [llength $boxes] skew-buffer macros, not 2"
  }
  lassign [lsort -integer -index 0 $boxes] west east

  # the part of the channel nearest the lane's pins, kept short so that the tree stays balanced,
  # but long enough for the unit at the given fill (deeper elastic buffers need more)
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^(serdes${lane}_|rx_clk${lane}\$|rx_rst${lane}_n\$)" [$bterm getName]]} {
      lappend pin_ys [lindex [$bterm getFirstPinLocation] 2]
    }
  }
  set pin_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
  set area 0.0
  foreach inst [dict get $lane_cells $lane] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set width [microns [expr {[lindex $east 0] - [lindex $west 1] - 2 * [um $macro_halo]}]]
  set height [um [expr {max($place_lane_height, $area / ($width * $place_lane_fill))}]]
  set height [expr {min($height, [lindex $west 3] - [lindex $west 2])}]
  set low [expr {min(max($pin_y - $height / 2, [lindex $west 2]), [lindex $west 3] - $height)}]
  set region [odb::dbRegion_create $block "lane${lane}_receive"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[lindex $west 1] + [um $macro_halo]}] $low \
    [expr {[lindex $east 0] - [um $macro_halo]}] [expr {$low + $height}]
  set group [odb::dbGroup_create $region "lane${lane}_receive"]
  foreach inst [dict get $lane_cells $lane] {
    $group addInst $inst
  }
  set box [lindex [$region getBoundaries] 0]
  set room [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  puts [format "lane %d: %d cells of u_rx%d, %.0f um2 in a channel of %.0f um2" $lane \
    [llength [dict get $lane_cells $lane]] $lane $area $room]
}

global_placement -density $place_density -random_seed $place_seed \
  {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]
estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] scan_stitch.tcl]

# slew, capacitance and long wires, the scan chains and scan_en included
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max

save_stage 7_place
write_verilog -remove_cells [list $tap_master] $results/$design.v
