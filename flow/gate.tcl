source [file join [file dirname [info script]] common.tcl]

# the run ends on these checks: legal cells and macros, a whole grid, every
# register clocked and every endpoint timed
check_run {placement power_grid clocked timed}

load_stage 7_place
read_timing

# every timing endpoint constrained
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# every supply pin on its net, and each grid whole
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts "unconnected supply pins: $floating"
check_power_grid -net VDD
check_power_grid -net VSS
if {$floating > 0} {
  error "$floating supply pins are not connected"
}

# legal cells and macros
check_placement
