source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design

# outline from cell area
# solves (side - 2 margin)^2 - notch share side^2 = area / utilization for the side of the bounding box
proc side_for {area} {
  global fp_utilization fp_core_margin notch_share
  set target [expr {$area / ($fp_utilization / 100.0)}]
  set a [expr {1.0 - $notch_share}]
  set b [expr {-4.0 * $fp_core_margin}]
  set c [expr {4.0 * $fp_core_margin ** 2 - $target}]
  return [expr {(-$b + sqrt($b ** 2 - 4.0 * $a * $c)) / (2.0 * $a)}]
}

set notch_share [expr {$fp_notch_width_share * $fp_notch_height_share}]
if {$fp_from_area} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [twin_of [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
  }
  set tap [$db findMaster $tap_master]
  set tap_area [expr {[$tap getWidth] * [$tap getHeight] / $square}]
  set rows [expr {[side_for $area] / ([$tap getHeight] / sqrt($square))}]
  set taps [expr {$rows * ([side_for $area] / (2.0 * $tap_distance) + 2) * $tap_area}]
  set side [side_for [expr {$area + $taps}]]
  set fp_width $side
  set fp_height $side
  puts [format "outline from %.0f um2 of cells, taps and macros at %s%%: %.2f um" \
    [expr {$area + $taps}] $fp_utilization $side]
}
set width [snap $fp_width $fp_grid]
set height [snap $fp_height $fp_grid]
set notch_x [snap [expr {$width * (1.0 - $fp_notch_width_share)}] $fp_grid]
set notch_y [snap [expr {$height * (1.0 - $fp_notch_height_share)}] $fp_grid]
set margin $fp_core_margin

# L-shaped die and core
initialize_floorplan -site $fp_site \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $margin \
                [expr {$width - $margin}] [expr {$notch_y - $margin}] \
                [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                [expr {$notch_x - $margin}] [expr {$height - $margin}] \
                $margin [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# notch kept clear
# On the layers of the notch pins the obstruction stands off the face by notch_standoff, or the
# pins lose their spacing to it; pins.tcl keeps wires of other nets away from the face.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um $width] [um $height]
set standoff $notch_standoff
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set x [expr {$notch_x + ($layer in $pin_layers_notch_west ? $standoff : 0.0)}]
  set y [expr {$notch_y + ($layer in $pin_layers_notch_south ? $standoff : 0.0)}]
  odb::dbObstruction_create $block [$tech findLayer $layer] [um $x] [um $y] [um $width] [um $height]
}

set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers
puts [format "die %.2f x %.2f um, notch at %.2f %.2f" $width $height $notch_x $notch_y]

save_stage 1_floorplan
