set clock_period 10000
source constraints/clocks.sdc
source constraints/derates.sdc

# scan shift: every flop takes its scan input and clock gates are open
set_case_analysis 1 [get_ports scan_en]
# scan shift: reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
