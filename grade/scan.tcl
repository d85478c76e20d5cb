# the repeater input that takes a chain's last flop to its scan_out port
# Timing repair can hang the scan_out path behind a repeater that also drives
# functional loads. The path is then cut after its last shared net, because
# moving the first repeater would take the functional loads along with the
# chain. Where no net is shared this is the first repeater, as before.
proc chain_tail {net port} {
  set parent [dict create]
  set queue {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict set parent [$inst getName] {}
      lappend queue $iterm
    }
  }
  set found {}
  while {[llength $queue] && $found eq {}} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [[[$iterm getInst] findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
      if {[$bterm getName] eq $port} {
        set found $iterm
      }
    }
    foreach load [$output getITerms] {
      set repeater [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$repeater getMaster] getName]]
          && ![dict exists $parent [$repeater getName]]} {
        dict set parent [$repeater getName] $iterm
        lappend queue $load
      }
    }
  }
  if {$found eq {}} {
    error "scan: no path from [$net getName] to $port"
  }

  # repeater inputs from the flop to the port
  set path [list $found]
  while {[set previous [dict get $parent [[[lindex $path 0] getInst] getName]]] ne {}} {
    set path [linsert $path 0 $previous]
  }

  # the first repeater after which every net serves the path alone
  set tail [lindex $path end]
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    set output [[[[lindex $path $index] getInst] findITerm Y] getNet]
    set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
    if {$loads != 1} {
      break
    }
    set tail [lindex $path $index]
  }
  if {$tail ne [lindex $path 0]} {
    puts "scan: $port taken from [[$tail getInst] getName], behind a repeater shared with functional loads"
  }
  return $tail
}
