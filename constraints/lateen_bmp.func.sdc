set clock_period 941
source constraints/clocks.sdc
source constraints/derates.sdc

# functional mode: shift and test mode off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
source constraints/lane_ports.sdc
source constraints/core_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
