source [file join [file dirname [info script]] common.tcl]

set final $::env(FINAL_DIR)
read_physical
read_def $final/$design.def

save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} $final/$design.png
