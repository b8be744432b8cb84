source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set fp [outline]
dict with fp {}

proc macro_groups {master_name} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set unit [lindex [split [string map {\\ ""} [$inst getName]] "./"] 0]
    dict lappend groups $unit [$inst getName]
  }
  dict for {unit names} $groups {
    dict set groups $unit [lsort $names]
  }
  return $groups
}

# place_macro moves a macro onto the pin tracks, which can push it past the core edge
proc place_inside {name x y orient} {
  global fp
  set inst [[ord::get_db_block] findInst $name]
  set step [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set over_x [expr {[microns [[$inst getBBox] xMax]] - [dict get $fp right]}]
  set over_y [expr {[microns [[$inst getBBox] yMax]] - [dict get $fp top]}]
  if {$over_x > 0 || $over_y > 0} {
    set x [expr {$x - max(0.0, ceil($over_x / $step - 1e-6) * $step)}]
    set y [expr {$y - max(0.0, ceil($over_y / $step - 1e-6) * $step)}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# skew buffers, a two-by-two array of lane groups in the west half
lassign [size_of $macro_skew_master] skew_width skew_height
set group_width [expr {2 * $skew_width + $macro_skew_channel}]
set skew [macro_groups $macro_skew_master]
foreach lane {0 1 2 3} {
  set names [dict get $skew u_skew$lane]
  if {[llength $names] != 2} {
    error "u_skew$lane holds [llength $names] $macro_skew_master macros, not 2"
  }
  set x [expr {$left + ($lane % 2) * $group_width}]
  set y [expr {$lane < 2 ? $top - $skew_height : $bottom}]
  place_inside [lindex $names 0] $x $y MY
  place_inside [lindex $names 1] [expr {$x + $skew_width + $macro_skew_channel}] $y R0
}

# block buffer, a facing pair of columns at the east end of the lower arm
lassign [size_of $macro_bbuf_master] bbuf_width bbuf_height
set names [dict get [macro_groups $macro_bbuf_master] u_bbuf]
if {[llength $names] != 4} {
  error "u_bbuf holds [llength $names] $macro_bbuf_master macros, not 4"
}
set east_x [expr {$right - $bbuf_width}]
set west_x [expr {$east_x - $macro_bbuf_channel - $bbuf_width}]
# The upper macro's lowest pin lies 48 nm above its edge, too near the lower one's obstruction for
# the router to reach, so the macros of a column stand apart.
set upper_y [expr {$bottom + $bbuf_height + $macro_bbuf_gap}]
foreach name $names x [list $west_x $west_x $east_x $east_x] y [list $bottom $upper_y $bottom $upper_y] \
    orient {MY MY R0 R0} {
  place_inside $name $x $y $orient
}

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-16s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# rows off the macros and their keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_min_row_width

save_stage 2_macros
