source [file join [file dirname [info script]] setup.tcl]

# DESIGN
# One corner a session: with several corners loaded, the fast view takes the
# clock-to-output of the slow one.
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $results/2_place.odb
set sdc_without_drivers 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name ${level}_place_$corner $results/${level}_place_$corner.lib
