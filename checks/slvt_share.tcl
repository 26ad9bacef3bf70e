lassign $argv def partition_def
set limit 35.0

# Masters of the placed components, by count. Fill, taps and decaps carry no
# logic and are left out, and so are macros, which the caller counts.
proc components {path} {
  if {$path eq "" || ![file readable $path]} {
    puts "slvt: cannot read '$path'"
    exit 1
  }
  set channel [open $path]
  set inside 0
  set masters {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS \d+ ;} $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
  if {[dict size $masters] == 0} {
    puts "slvt: no components in $path"
    exit 1
  }
  return $masters
}

proc share {masters} {
  set cells 0
  set slvt 0
  dict for {master count} $masters {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} {
      continue
    }
    incr cells $count
    if {[string match *_SL $master]} {
      incr slvt $count
    }
  }
  return [list $cells $slvt]
}

set failed 0
proc report {name cells slvt} {
  global limit failed
  if {$cells == 0} {
    puts "slvt: $name has no logic cells"
    set failed 1
    return
  }
  set percent [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$percent <= $limit ? "met" : "MISSED"}]
  puts [format "slvt: %s, %d of %d cells SLVT, %.2f%%, limit %.0f%%, %s" $name $slvt $cells $percent $limit $verdict]
  if {$percent > $limit} {
    set failed 1
  }
}

# LEVELS
set masters [components $def]
lassign [share $masters] cells slvt
if {$partition_def eq ""} {
  report "rpa_port" $cells $slvt
} else {
  set copies [expr {[dict exists $masters rpa_port] ? [dict get $masters rpa_port] : 0}]
  if {$copies == 0} {
    puts "slvt: no rpa_port copy in $def"
    exit 1
  }
  lassign [share [components $partition_def]] partition_cells partition_slvt
  report "rpa_top own cells" $cells $slvt
  report "rpa_port" $partition_cells $partition_slvt
  report "rpa_top with $copies partition copies" [expr {$cells + $copies * $partition_cells}] [expr {$slvt + $copies * $partition_slvt}]
}
puts "slvt: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
