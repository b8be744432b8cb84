source [file join [file dirname [info script]] corners.tcl]

load_corners 9_groute
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

route_in_box {
  detailed_route -output_drc $results/10_droute.drc.rpt -or_seed $droute_seed -verbose 1
}
puts "router violations: [router_markers $results/10_droute.drc.rpt]"

filler_placement $droute_fill_cells
global_connect
check_placement

save_stage 10_droute
