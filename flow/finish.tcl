source [file join [file dirname [info script]] corners.tcl]

load_corners 10_eco
set final $::env(FINAL_DIR)
source $platform/setRC.tcl
foreach {layer resistance} $final_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# one rule set serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/$design.spef
}

# port budgets from the routed tree, then the loads again under the SDC's set_load
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $final/$design.spef
}

report_corners "routed"
report_trees [tree_figures]
report_macro_leads $cts_macro_pin
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout
