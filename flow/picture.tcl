source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $results/7_place.def

save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/7_place.png
