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
