# Clock arrival at the core_clk port registers against the mean of all
# core_clk registers, at each corner, held to 5% of the core_clk period.
# Environment: LOAD_DB (after the clock tree), SDC_FILE, FLOW_DIR (the flow
# copy that built the layout), SPEF_FILE for a routed layout, and
# PORT_BAR_PS in place of the bar from the period.
#
# A port register takes an input port at D, or drives an output port from Q
# or QN, through combinational cells alone. Scan, test and AXI4-Lite ports
# are left out, and so are registers on other clocks than core_clk.

proc fail {message} {
  puts "FAIL $message"
  puts "PORT REGISTERS FAIL"
  exit 1
}

foreach name {LOAD_DB SDC_FILE FLOW_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {LOAD_DB SDC_FILE SPEF_FILE} {
  if {[info exists ::env($name)] && ![file readable $::env($name)]} {
    fail "can't read $name $::env($name)"
  }
}

source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]

set block [ord::get_db_block]
set ignored_ports {scan_in* scan_out* scan_en test_mode s_axil_* core_clk}
set lead_ports {s_ant_*}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the database escapes brackets in names that the timer reports bare
proc bare_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc signal_iterms {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# registers whose D is reached from a net through combinational cells, or
# through the cells whose masters match a pattern
proc capturing_registers {start_net {masters .}} {
  set found {}
  set nets [list $start_net]
  set seen [dict create [$start_net getId] 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [signal_iterms $net input] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [bare_name $inst]
        }
        continue
      }
      if {![regexp $masters [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# registers whose Q or QN reaches a net through combinational cells
proc launching_registers {end_net} {
  set found {}
  set nets [list $end_net]
  set seen [dict create [$end_net getId] 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [signal_iterms $net output] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        if {[[$iterm getMTerm] getName] in {Q QN}} {
          lappend found [bare_name $inst]
        }
        continue
      }
      foreach input [$inst getITerms] {
        set next [$input getNet]
        if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# port registers by port
set port_registers [dict create]
set lead_registers [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [matches $ignored_ports $port] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -- [$bterm getIoType] {
    INPUT {set registers [capturing_registers $net]}
    OUTPUT {set registers [launching_registers $net]}
    default {continue}
  }
  foreach register $registers {
    dict set port_registers $register 1
  }

  # The antenna input registers are those that the tree builder was asked to
  # clock ahead: the ones behind buffers and inverters alone.
  if {[matches $lead_ports $port]} {
    foreach register [capturing_registers $net {^(BUF|INV)}] {
      dict set lead_registers $register 1
    }
  }
}
puts "port registers: [dict size $port_registers] on the ports, [dict size $lead_registers] of them on $lead_ports"
if {![dict size $lead_registers]} {
  fail "no register takes $lead_ports through buffers alone"
}

set period [get_property [get_clocks core_clk] period]
if {[info exists ::env(PORT_BAR_PS)]} {
  set bar $::env(PORT_BAR_PS)
  puts "port registers: bar $bar ps from PORT_BAR_PS, in place of 5% of $period ps"
} else {
  set bar [expr {0.05 * $period}]
}
if {![string is double -strict $bar] || $bar <= 0} {
  fail "no bar from a core_clk period of '$period'"
}

set failures 0
foreach corner $::corners {
  set arrivals [dict create]
  foreach {pin latency} [clock_latencies core_clk $corner] {
    dict set arrivals [string range $pin 0 [string last / $pin]-1] $latency
  }
  if {![dict size $arrivals]} {
    fail "$corner: no core_clk register has a clock arrival"
  }
  set mean_arrival [mean [dict values $arrivals]]

  set offsets {}
  set lead_offsets {}
  set other_clocks 0
  foreach register [dict keys $port_registers] {
    if {![dict exists $arrivals $register]} {
      incr other_clocks
      continue
    }
    set offset [expr {[dict get $arrivals $register] - $mean_arrival}]
    lappend offsets [list $register $offset]
    if {[dict exists $lead_registers $register]} {
      lappend lead_offsets $offset
    }
  }
  if {![llength $offsets]} {
    fail "$corner: no core_clk port register found"
  }
  if {![llength $lead_offsets]} {
    fail "$corner: no clock arrival at the $lead_ports registers"
  }
  set offsets [lsort -real -index 1 $offsets]
  lassign [lindex $offsets 0] early_register early
  lassign [lindex $offsets end] late_register late

  puts [format "%s: %d core_clk port registers (%d on other clocks left out), mean arrival %.1f ps over %d registers" \
    $corner [llength $offsets] $other_clocks $mean_arrival [dict size $arrivals]]
  puts [format "%s: worst early %+.1f ps %s" $corner $early $early_register]
  puts [format "%s: worst late  %+.1f ps %s" $corner $late $late_register]
  puts [format "%s: %d antenna input registers, mean lead %.1f ps, leads %.1f to %.1f ps" $corner \
    [llength $lead_offsets] [expr {-[mean $lead_offsets]}] \
    [expr {-[tcl::mathfunc::max {*}$lead_offsets]}] [expr {-[tcl::mathfunc::min {*}$lead_offsets]}]]

  set over {}
  foreach item $offsets {
    if {abs([lindex $item 1]) > $bar} {
      lappend over $item
    }
  }
  if {abs($early) >= abs($late)} {
    set worst_register $early_register
    set worst $early
  } else {
    set worst_register $late_register
    set worst $late
  }
  if {[llength $over]} {
    puts [format "FAIL %s: %s at %+.1f ps from the mean, over %.2f ps; %d of %d port registers over" $corner \
      $worst_register $worst $bar [llength $over] [llength $offsets]]
    incr failures
  } else {
    puts [format "PASS %s: worst %.1f ps (%s), at most %.2f ps" $corner [expr {abs($worst)}] $worst_register $bar]
  }
}

if {$failures} {
  puts "PORT REGISTERS FAIL"
  exit 1
}
puts "PORT REGISTERS PASS"
