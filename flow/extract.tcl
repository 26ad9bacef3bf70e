# Parasitics of a final DEF as sign-off extracts them: OpenRCX in openroad.
# The router's own extraction cuts a long straight run into pieces of about
# 47 ohm with its capacitance spread along them, while OpenRCX puts one
# resistor on each straight piece with the capacitance at its far end. Only
# the latter is signed off, and on the top's M6 clock trunk the two differ by
# 12 to 16 ps at the partition clock pins, so the top's final SPEF is written
# here.
set_thread_count $::env(THREADS)

# LAYOUT
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The LEF gives the cuts no resistance. The platform's set_layer_rc -via
# values are in the libraries' unit (kohm), and the database wants ohms.
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    puts [format "extract: %s %.1f ohm" $cut [expr {$kohm * 1000.0}]]
  }
}
close $file

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

# OUTPUT
# The date is left blank, as the router leaves it, so that a rebuild gives
# the same file and hand-off sum.
set spef $::env(EXTRACT_SPEF)
write_spef $spef.dated
set dated [open $spef.dated]
set plain [open $spef w]
while {[gets $dated line] >= 0} {
  if {[string match {[*]DATE *} $line]} {
    puts $plain {*DATE ""}
    break
  }
  puts $plain $line
}
fconfigure $dated -translation binary
fconfigure $plain -translation binary
fcopy $dated $plain
close $dated
close $plain
file delete $spef.dated
