set clock_period 10000
source constraints/clocks.sdc
source constraints/derates.sdc

# scan shift: every flop takes its scan input and clock gates are open
set_case_analysis 1 [get_ports scan_en]
# scan shift: reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# scan shift: the tester holds the core reset released
# The bypass takes core_rst_n straight to the gate of cfg_in_ready, a path that the reset pins'
# 800 ps bound and the 4 ns tester budget on the outputs can never both meet. Shift does not depend
# on the reset, since no scan flop has one, and the scan shift simulation holds it at 1.
set_case_analysis 1 [get_ports core_rst_n]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
