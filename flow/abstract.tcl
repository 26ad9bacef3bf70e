source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_final.odb

# As for the partition, the abstract closes every layer that the top routes
# over its whole outline.
write_abstract_lef -bloat_occupied_layers $results/${level}_final.lef
puts "abstract: $level, [llength [[ord::get_db_block] getBTerms]] pins"
