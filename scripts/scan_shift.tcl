#!/usr/bin/env tclsh
# usage: scan_shift.tcl NETLIST FOLDER

lassign $argv netlist folder

set failures 0
proc result {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# instances and connections
set handle [open $netlist]
set text [read $handle]
close $handle

set chain_count 0
set masters [dict create]
set pins [dict create]
set loads [dict create]
set statement ""
set in_header 0
set unparsed {}
set line_number 0
foreach line [split $text \n] {
  incr line_number
  set line [string trim $line]
  if {$statement ne ""} {
    append statement " " $line
  } elseif {$line eq "" || [string match //* $line] || $line eq "endmodule"} {
    continue
  } elseif {[regexp {^module\s} $line]} {
    set in_header [expr {![string match *\; $line]}]
    continue
  } elseif {$in_header} {
    set in_header [expr {![string match *\; $line]}]
    continue
  } elseif {[regexp {^input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> top_bit]} {
    set chain_count [expr {$top_bit + 1}]
    continue
  } elseif {[regexp {^(input|output|inout|wire)\s} $line]} {
    continue
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)\s*;$} $line -> target source]} {
    set name "assign$line_number"
    dict set masters $name ASSIGN
    dict set pins $name [dict create A $source Y $target]
    dict lappend loads $source [list $name A]
    continue
  } elseif {[regexp {^[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line]} {
    set statement $line
  } else {
    lappend unparsed "$line_number: $line"
    continue
  }
  if {![string match *\; $statement]} {
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$} $statement -> master name body]} {
    lappend unparsed "$line_number: [string range $statement 0 80]"
    set statement ""
    continue
  }
  set statement ""
  dict set masters $name $master
  set connections [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [string trim $net]
    dict set connections $pin $net
    dict lappend loads $net [list $name $pin]
  }
  dict set pins $name $connections
}
result [expr {[llength $unparsed] == 0 && $chain_count > 0}] \
  "netlist $netlist read, [dict size $masters] instances, $chain_count scan inputs,\
   [llength $unparsed] lines not understood[expr {[llength $unparsed] ? ": [lrange $unparsed 0 2]" : ""}]"

proc is_scan_flop {master} {
  return [string match SDF* $master]
}

# repeaters pass the chain on, and an inverter flips its polarity
proc repeater_kind {master} {
  if {$master eq "ASSIGN" || [regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# scan inputs and scan_out ports reached from a net through repeaters
proc reach {net} {
  set flops {}
  set ports {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      lappend ports [list $net $inverted]
    }
    if {![dict exists $::loads $net]} {
      continue
    }
    foreach load [dict get $::loads $net] {
      lassign $load inst pin
      set master [dict get $::masters $inst]
      if {$pin eq "SI" && [is_scan_flop $master]} {
        lappend flops [list $inst $inverted]
        continue
      }
      set kind [repeater_kind $master]
      if {$pin eq "A" && $kind ne "" && [dict exists $::pins $inst Y]} {
        lappend queue [list [dict get $::pins $inst Y] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
dict for {name master} $masters {
  if {[is_scan_flop $master]} {
    incr scan_flops
  }
}

# chains
set on_chain [dict create]
set orders {}
set arguments {}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set order {}
  set length 0
  set inversions 0
  set fault ""
  while {1} {
    lassign [reach $net] next ports
    if {[llength $next] == 0} {
      if {[llength $ports] == 1 && [lindex $ports 0 0] eq "scan_out\[$chain\]"} {
        incr inversions [lindex $ports 0 1]
      } else {
        set fault ", ends at [expr {[llength $ports] ? [join [lmap port $ports {lindex $port 0}] ", "] : "no port"}] after $length flops"
        set length 0
      }
      break
    }
    if {[llength $next] > 1 || [llength $ports] > 0} {
      set fault ", forks after $length flops to [join [concat [lmap item $next {lindex $item 0}] [lmap port $ports {lindex $port 0}]] ", "]"
      set length 0
      break
    }
    lassign [lindex $next 0] inst inverted
    if {[dict exists $on_chain $inst]} {
      set fault ", meets $inst a second time"
      set length 0
      break
    }
    dict set on_chain $inst $chain
    lappend order $inst
    incr length
    incr inversions [expr {$inverted + 1}]
    if {![dict exists $pins $inst QN]} {
      set fault ", ends at $inst with no output after $length flops"
      set length 0
      break
    }
    set net [dict get $pins $inst QN]
  }
  lappend orders $order
  set parity [expr {$inversions % 2}]
  set longest [expr {max($longest, $length)}]
  lappend arguments "+length$chain=$length" "+parity$chain=$parity"
  result [expr {$fault eq ""}] \
    "chain $chain traced from scan_in\[$chain\][expr {$fault eq "" ? " to scan_out\[$chain\], $length flops, [expr {$parity ? "inverting" : "not inverting"}]" : $fault}]"
}
result [expr {[dict size $on_chain] == $scan_flops && $scan_flops > 0}] "[dict size $on_chain] of $scan_flops scan flops on a chain"

# The flush must outlast the longest chain. A broken trace leaves no length,
# so the flush then covers the whole register count.
set flush [expr {($failures ? $scan_flops : $longest) + 64}]
lappend arguments "+flush=$flush"
file mkdir $folder
set handle [open [file join $folder chains.args] w]
puts $handle [join $arguments \n]
close $handle

# chain order, one chain a line
set handle [open [file join $folder chains.txt] w]
foreach order $orders {
  puts $handle $order
}
close $handle

exit [expr {$failures ? 1 : 0}]
