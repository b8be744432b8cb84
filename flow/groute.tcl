source [file join [file dirname [info script]] corners.tcl]

load_corners 8_cts
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/9_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

global_route -start_incremental
repair_timing -setup -setup_margin $groute_setup_margin
repair_hold $groute_hold_margin
repair_design
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/9_groute.congestion.rpt

estimate_parasitics -global_routing
report_corners "repaired"
report_trees [tree_figures]
report_macro_leads $cts_macro_pin
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_groute
