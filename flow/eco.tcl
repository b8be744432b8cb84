source [file join [file dirname [info script]] corners.tcl]

load_corners 10_droute
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# timing from the routed wires
source $platform/setRC.tcl
foreach {layer resistance} $final_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_droute.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/10_droute.spef
}

# port budgets from the routed tree, then the loads again under the SDC's set_load
read_timing
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/10_droute.spef
}
report_corners "routed"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# hold misses that routing left, mended in place
# Global routing's estimate came up to 28 ps short of the extracted hold slack on a few shift paths.
# Widening the margin at global route to cover it took 17,000 more hold buffers.
remove_fillers
global_route -start_incremental
repair_hold $eco_hold_margin
repair_design
detailed_placement
check_placement
global_route -end_incremental
route_in_box {
  detailed_route -output_drc $results/10_eco.drc.rpt -or_seed $droute_seed -verbose 1
}
puts "router violations: [router_markers $results/10_eco.drc.rpt]"

filler_placement $droute_fill_cells
global_connect
check_placement

# database and views before any extraction, which drops the router's patches
save_stage 10_eco
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells [concat $tap_master $droute_fill_cells] $final/$design.v
