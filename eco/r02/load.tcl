source [file join [file dirname [file normalize [info script]]] ../../flow/setup.tcl]
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# DESIGN
# The spliced DEF becomes the revision's routed database, with parasitics, in
# the names that the finishing stage reads.
read_timing_corners {ss tt ff}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
puts "eco_r02: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
write_db $results/5_eco.odb
