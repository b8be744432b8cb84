source [file join [file dirname [info script]] common.tcl]

load_stage 5_grid
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# flops to their scan twins
# The reset synchronizers' flops have an asynchronous reset and no twin, so they stay.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [twin_of [$master getName]]
  if {$twin eq ""} {
    if {[string match DFF* [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $pins {
    if {$pin eq "Q"} {
      # the scan twin has QN alone, so an inverter restores Q
      set inverted [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $inverted
      regexp {_ASAP7_75t_\w+$} $twin suffix
      set inverter [odb::dbInst_create $block [$db findMaster INVx2$suffix] "${name}_q"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  dict incr swapped "[$master getName] $twin"
}
global_connect

dict for {pair count} $swapped {
  puts [format "swapped %6d  %s" $count $pair]
}
dict for {master count} $kept {
  puts [format "kept    %6d  %s" $count $master]
}

save_stage 6_scan
