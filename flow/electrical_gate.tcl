source [file join [file dirname [info script]] common.tcl]

# the routed block at SS against the library's slew, capacitance and fanout limits
load_stage 10_eco
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/$design.spef

report_check_types -max_slew -max_capacitance -max_fanout
set misses [dict create \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
dict for {kind count} $misses {
  puts [format "%-12s %5d pins over the limit" $kind $count]
}
if {[tcl::mathop::+ {*}[dict values $misses]]} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "electrical gate: FAIL"
  exit 1
}
puts "electrical gate: pass"
