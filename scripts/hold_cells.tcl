source [file join [file dirname [info script]] .. flow setup.tcl]

# stage list alone, for a layout saved before the flow wrote one
if {[info exists ::env(HOLD_LIST)]} {
  write_hold_cells $::env(HOLD_LIST)
  puts "hold cells: list of $::env(LOAD_DB) written to $::env(HOLD_LIST)"
  exit 0
}

set started [clock milliseconds]
set block [ord::get_db_block]

# Classes in priority order. A cell whose cones give several classes takes
# the first of them.
set classes [concat {sram_input port scan_shift crossing} [lmap clock [all_clocks] {get_full_name $clock}]]

proc clocks_of {pin} {
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
}

# clock of the instance behind an endpoint, from its clock pins
proc instance_clock {instance} {
  global clock_of
  set name [get_full_name $instance]
  if {![info exists clock_of($name)]} {
    set clocks {}
    foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
      lappend clocks {*}[clocks_of $pin]
    }
    set clock_of($name) [expr {[llength $clocks] ? [join [lsort -unique $clocks] +] : "unclocked"}]
  }
  return $clock_of($name)
}

proc note {class end start launch capture} {
  upvar found found
  if {![dict exists $found $class]} {
    dict set found $class [list $end $start $launch $capture]
  }
}

set handle [open $::env(HOLD_CLASSES) w]
puts $handle [join {instance master class serves endpoints startpoints endpoint startpoint launch capture} \t]
set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set skipped 0
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    error "hold cells: $name is not one cell of the timing graph"
  }

  # start points: input ports and register clock pins
  set ports {}
  set launches [dict create]
  set starts [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only -flat]
  foreach pin $starts {
    if {[get_property $pin is_port]} {
      lappend ports [get_full_name $pin]
    } elseif {[llength [clocks_of $pin]]} {
      foreach clock [clocks_of $pin] {
        if {![dict exists $launches $clock]} {
          dict set launches $clock [get_full_name $pin]
        }
      }
    } else {
      incr skipped
    }
  }
  set first [lindex [concat $ports [dict values $launches]] 0]
  set first_launch [expr {[llength $ports] || ![dict size $launches] ? "-" : [lindex [dict keys $launches] 0]}]

  # each endpoint with each start point gives a class
  set found [dict create]
  set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -flat]
  foreach pin $ends {
    set end [get_full_name $pin]
    if {[get_property $pin is_port]} {
      note port $end $first $first_launch -
      continue
    }
    set instance [get_property $pin instance]
    if {[[[$block findInst [get_full_name $instance]] getMaster] isBlock]} {
      note sram_input $end $first $first_launch [instance_clock $instance]
      continue
    }
    set capture [instance_clock $instance]
    if {[llength $ports]} {
      note port $end [lindex $ports 0] - $capture
    }
    set shift [expr {[get_property $pin name] eq "SI"}]
    dict for {launch register} $launches {
      if {$shift} {
        note scan_shift $end $register $launch $capture
      } elseif {$launch ne $capture} {
        note crossing $end $register $launch $capture
      } else {
        note $capture $end $register $launch $capture
      }
    }
  }
  if {![dict size $found]} {
    dict set found none [list - - - -]
  }

  set served {}
  foreach class $classes {
    if {[dict exists $found $class]} {
      lappend served $class
    }
  }
  foreach class [dict keys $found] {
    if {$class ni $served} {
      lappend served $class
    }
  }
  set class [lindex $served 0]
  puts $handle [join [list $name [[$inst getMaster] getName] $class [join $served ,] [llength $ends] [llength $starts] \
    {*}[dict get $found $class]] \t]
}
puts $handle "# [llength $names] cells"
close $handle

puts [format "hold cells: %d classified in %.1f s, %d start points without a clock left out" \
  [llength $names] [expr {([clock milliseconds] - $started) / 1000.0}] $skipped]
