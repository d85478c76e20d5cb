set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc is_block {inst} {
  return [[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]
}

# {pin latency} of the rising-edge registers of a clock at one corner, each
# the middle of its early and late arrival of the edge at time 0. Macros,
# clock gates and the divider are left out.
proc clock_latencies {clock corner} {
  set dividers {}
  foreach generated [all_clocks] {
    if {[get_property $generated is_generated]} {
      foreach source [get_property $generated sources] {
        foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
          foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
            lappend dividers [get_full_name [$driver instance]]
          }
        }
      }
    }
  }
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[is_block $inst] || [get_full_name $inst] in $dividers} {
      continue
    }
    # a register of a divided clock belongs to that clock alone
    set generated 0
    foreach other [get_property $pin clocks] {
      if {[get_property $other is_generated]} {
        set generated 1
      }
    }
    if {$generated && ![get_property [get_clocks $clock] is_generated]} {
      continue
    }
    set latency [clock_arrival $pin $clock $corner]
    if {$latency ne ""} {
      lappend found [get_full_name $pin] $latency
    }
  }
  return $found
}

# middle of the early and late rising arrival of a clock at a pin, or empty
# The pin properties hold the worst over all corners, so with several corners
# loaded the arrival is read from the report of the one asked for.
proc clock_arrival {pin clock corner} {
  if {[llength $::corners] == 1} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  } else {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\([get_name [get_clocks $clock]] \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      return ""
    }
  }
  if {[string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# one line for each clock and corner; returns the number of failures
proc report_clock_tree {{channel stdout}} {
  set failures 0
  puts $channel [format "%-10s %-6s %9s %9s %9s %9s %9s  %s" clock corner registers min mean max skew verdict]
  set measured {}
  foreach {clock limit} $::clock_insertion_limits {
    foreach corner $::corners {
      set latencies [dict values [clock_latencies $clock $corner]]
      dict set measured $clock $corner $latencies
      if {![llength $latencies]} {
        puts $channel [format "%-10s %-6s no register is clocked through a tree: FAIL" $clock $corner]
        incr failures
        continue
      }
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set average [mean $latencies]
      set skew [expr {$high - $low}]
      set faults {}
      if {$high > $limit} {
        lappend faults "insertion over $limit ps"
      }
      if {$skew > $::clock_skew_limit} {
        lappend faults "skew over $::clock_skew_limit ps"
      }
      puts $channel [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner [llength $latencies] \
        $low $average $high $skew [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}]]
      incr failures [llength $faults]
    }
  }

  # macros against the mean of the core_clk registers
  set macro_pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[is_block [$pin instance]]} {
      lappend macro_pins $pin
    }
  }
  foreach corner $::corners {
    set latencies [dict get $measured core_clk $corner]
    if {![llength $latencies]} {
      continue
    }
    set average [mean $latencies]
    foreach pin $macro_pins {
      set latency [clock_arrival $pin core_clk $corner]
      if {$latency ne ""} {
        puts $channel [format "%-56s %-6s %6.1f ps ahead of the register mean" [get_full_name $pin] $corner \
          [expr {$average - $latency}]]
      }
    }
  }
  return $failures
}

# On its own the script loads a layout at the corners of CORNERS, with its
# parasitics if SPEF_FILE is given, and fails when a clock misses its limits.
if {[info exists ::env(CLOCK_DEF)]} {
  set ::clock_tree_built 1
  set ::env(LOAD_DEF) $::env(CLOCK_DEF)
  source $root/flow/setup.tcl
  set failures [report_clock_tree]
  puts "[expr {$failures ? "FAILED" : "PASSED"}] clock tree checks on $::env(CLOCK_DEF) ($failures failed)"
  exit [expr {$failures ? 1 : 0}]
}
