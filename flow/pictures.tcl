source [file join [file dirname [info script]] setup.tcl]

read_def $results/2_place.def

# Cells and macros only: supply straps and signal shapes would hide the
# placement at this scale.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option [list "Nets/*" false] \
  -display_option [list "Shape Types/Routing/*" false] \
  -display_option [list "Misc/Detailed view" true] \
  -display_option [list "Instances/StdCells/*" true] \
  $::env(PICTURE)
