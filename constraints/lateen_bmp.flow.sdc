# scan_en and scan_mode stay free here, so that shift paths behind the clock gates get hold repair
# in layout. Only the sign-off modes hold them.
set clock_period 941
source constraints/clocks.sdc
source constraints/derates.sdc
source constraints/ports.sdc

source /opt/signoff/sdc.tcl
source constraints/lane_ports.sdc
source constraints/core_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# The test controls change only while the tester holds every clock still between shift and
# capture, and sign-off holds them constant in both modes. Timed against the functional clocks
# they cost a fast scan_en tree and thousands of hold buffers on scan enable pins that no mode
# times. scan_en gets the shift period as a plain bound instead, so that those pins stay
# constrained, and no hold check.
set_false_path -from [get_ports scan_mode]
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
