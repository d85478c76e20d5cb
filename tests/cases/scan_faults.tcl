#!/usr/bin/env tclsh
# usage: scan_faults.tcl NETLIST CHAIN_ORDER FOLDER
# CHAIN_ORDER is the chains.txt that scripts/scan_shift.tcl wrote for NETLIST.

lassign $argv netlist order_file folder

set handle [open $order_file]
set orders [split [string trim [read $handle]] \n]
close $handle
if {[llength $orders] < 6} {
  puts stderr "scan_faults: $order_file holds [llength $orders] chains, 6 or more are needed"
  exit 1
}
proc middle {chain} {
  set order [lindex $::orders $chain]
  if {[llength $order] < 3} {
    puts stderr "scan_faults: chain $chain holds [llength $order] flops"
    exit 1
  }
  return [lindex $order [expr {[llength $order] / 2}]]
}

set handle [open $netlist]
set lines [split [read $handle] \n]
close $handle

# scan input net of an instance, with the index of the line that holds it
proc scan_input {name} {
  set start -1
  set index 0
  foreach line $::lines {
    if {[regexp {^\s*\w+\s+(\S+)\s*\(} $line -> found] && $found eq $name} {
      set start $index
      break
    }
    incr index
  }
  if {$start < 0} {
    puts stderr "scan_faults: no instance $name in the netlist"
    exit 1
  }
  for {set index $start} {$index < [llength $::lines]} {incr index} {
    if {[regexp {\.SI\(([^()]*)\)} [lindex $::lines $index] -> net]} {
      return [list $index [string trim $net]]
    }
    if {[string match *\; [string trim [lindex $::lines $index]]]} {
      break
    }
  }
  puts stderr "scan_faults: $name has no scan input"
  exit 1
}

# an escaped name ends at white space, so it keeps one before the parenthesis
proc connect {lines index net} {
  set line [lindex $lines $index]
  regexp -indices {\.SI\([^()]*\)} $line span
  if {[string match \\* $net]} {
    append net " "
  }
  set line [string replace $line {*}$span ".SI($net)"]
  return [lreplace $lines $index $index $line]
}

proc write_copy {lines path note} {
  set handle [open $path w]
  puts $handle "// written by tests/cases/scan_faults.tcl from $::netlist: $note"
  puts -nonewline $handle [join $lines \n]
  close $handle
}

file mkdir $folder

# open link
set victim [middle 3]
lassign [scan_input $victim] index net
set cut [connect $lines $index scan_cut_open]
set end [lsearch -regexp $cut {^\s*wire\s}]
set cut [linsert $cut $end " wire scan_cut_open;"]
write_copy $cut [file join $folder cut.v] "scan input of $victim (chain 3) taken off $net and left open"
puts "cut.v: $victim (chain 3) loses its scan input $net"

# crossed links
set first [middle 2]
set second [middle 5]
lassign [scan_input $first] first_index first_net
lassign [scan_input $second] second_index second_net
set swap [connect $lines $first_index $second_net]
set swap [connect $swap $second_index $first_net]
write_copy $swap [file join $folder swap.v] "scan inputs of $first (chain 2) and $second (chain 5) exchanged"
puts "swap.v: $first (chain 2) and $second (chain 5) exchange scan inputs $first_net and $second_net"
