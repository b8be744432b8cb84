# functional mode for the block's timing views
# The driving cell is left out: a timing model counts it into every arc, which would hide hold
# misses at the top.
set clock_period 941
source constraints/clocks.sdc
source constraints/derates.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/lane_ports.sdc
source constraints/core_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
