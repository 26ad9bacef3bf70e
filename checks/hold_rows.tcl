# Rows of a tab-separated figures file, each a list of fields. The first
# field names the kind of row, and widths gives the field count of each
# kind. Any other line is an error.
proc read_rows {path widths} {
  set channel [open $path]
  set rows {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {![dict exists $widths $kind] || [dict get $widths $kind] != [llength $fields]} {
      close $channel
      error "unparsed line $number of $path"
    }
    lappend rows $fields
  }
  close $channel
  return $rows
}
