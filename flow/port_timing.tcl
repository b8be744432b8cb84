# flat timing of each port at one corner, for the Liberty check
source [file join [file dirname [info script]] common.tcl]
set final $::env(FINAL_DIR)
set corner $::env(PORT_CORNER)

foreach vt $lib_vts {
  foreach group $lib_groups {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty [string map [list _SS_ _${corner}_] $file]
    }
  }
}
read_liberty $platform/lib/NLDM/$macro_skew_master.lib
read_liberty $platform/lib/NLDM/$macro_bbuf_master.lib
read_verilog $final/$design.v
link_design $design

read_spef $final/$design.spef
set view_corner $corner
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

proc figure {value} {
  if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.3f $value]
}

# each port's worst slacks and slews, first in func, then with the scan chains shifting
set out [open $::env(PORT_OUT) w]
puts $out [join {mode port direction slack_max slack_min slew_max_rise slew_max_fall slew_min_rise slew_min_fall} \t]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports {scan_en scan_mode}]
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set row [list $mode [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max slack_min} {
      lappend row [figure [get_property $pin $property]]
    }
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend row [figure [get_property $pin $property]]
    }
    puts $out [join $row \t]
  }
}
close $out
