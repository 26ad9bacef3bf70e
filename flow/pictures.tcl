source [file join [file dirname [info script]] setup.tcl]

read_def $results/$::env(PICTURE_STAGE).def

# A placement shows cells and macros alone, because supply straps and signal
# shapes would hide it at this scale. A routed layout shows its signal wires
# by layer instead of its fillers.
set routed [expr {$::env(PICTURE_STAGE) ne "2_place"}]
save_image -width $::env(PICTURE_WIDTH) \
  -display_option [list "Nets/*" [expr {$routed ? "true" : "false"}]] \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  -display_option [list "Shape Types/Routing/*" [expr {$routed ? "true" : "false"}]] \
  -display_option [list "Misc/Detailed view" true] \
  -display_option [list "Instances/StdCells/*" true] \
  -display_option [list "Instances/Physical/*" [expr {$routed ? "false" : "true"}]] \
  $::env(PICTURE)
