source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan
read_timing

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
