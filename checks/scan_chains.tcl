lassign $argv list_file chain_file netlist partition_chain_file partition_netlist

proc lines_of {path} {
  if {$path eq "" || ![file readable $path]} {
    puts "scan: cannot read '$path'"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

# CHAINS
# A chain line reads: chain BIT CLOCK LENGTH OUT_INVERTED.
proc read_chains {path offset} {
  set chains {}
  foreach line [lines_of $path] {
    if {[regexp {^chain (\d+) (\S+) (\d+) ([01])$} $line -> bit clock length inverted]} {
      dict set chains [expr {$bit + $offset}] [list $length $inverted $clock]
    }
  }
  if {[dict size $chains] == 0} {
    puts "scan: no chain in $path"
    exit 1
  }
  return $chains
}

# Scan flops and partition copies as the netlist instantiates them. Spare
# flops stay off the chains.
proc netlist_counts {path} {
  set flops 0
  set partitions {}
  foreach line [lines_of $path] {
    if {[regexp {^\s*SDFH\S+\s+(\S+)} $line -> instance] && ![string match spare_* $instance]} {
      incr flops
    } elseif {[regexp {^\s*rpa_port\s+(\S+)\s} $line -> instance]} {
      lappend partitions $instance
    }
  }
  return [list $flops $partitions]
}

set chains [read_chains $chain_file 0]
lassign [netlist_counts $netlist] flops partitions
if {[llength $partitions] > 0} {
  lassign [netlist_counts $partition_netlist] partition_flops
  foreach instance $partitions {
    if {![regexp {(\d+)$} $instance -> port]} {
      puts "scan: no port number in $instance"
      exit 1
    }
    set chains [dict merge $chains [read_chains $partition_chain_file [expr {8 * $port}]]]
    incr flops $partition_flops
  }
}

# EVERY SCAN FLOP ON A CHAIN
set listed 0
set channel [open $list_file w]
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] length inverted clock
  puts $channel "$bit $length $inverted"
  puts "scan: chain $bit on $clock, $length flops, scan_out [expr {$inverted ? {inverted} : {true}}]"
  incr listed $length
}
close $channel
puts "scan: [dict size $chains] chains, $listed flops listed, $flops scan flops in the netlist"
if {$listed != $flops} {
  puts "scan: FAIL, the chain lists and the netlist disagree on the scan flops"
  exit 1
}
