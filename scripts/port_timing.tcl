source [file join [file dirname [info script]] view_libraries.tcl]

set side $::env(TIMING_SIDE)
set corner $::env(CORNER)
set table_file $::env(TIMING_TABLE)
set sdc_file [require_file SDC_FILE]

# design
if {$side eq "flat"} {
  read_corner_libraries $corner
  read_verilog [require_file NETLIST]
  link_design $design
  read_spef [require_file SPEF_FILE]
} elseif {$side eq "model"} {
  set liberty [require_file LIBERTY]
  set problems [quietly [list read_liberty $liberty]]
  if {[llength $problems]} {
    fail "[file tail $liberty] does not read cleanly: [lindex $problems 0]"
  }

  # wrapper from the model's own pins, as a top would instantiate it
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set ports [dict create]
  foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s+direction : (\w+);} $text] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name match bus bit]} {
      dict lappend ports $bus [list $direction $bit]
    } else {
      dict lappend ports $name [list $direction {}]
    }
  }
  if {[dict size $ports] == 0} {
    fail "no pins in $liberty"
  }
  set declarations {}
  set connections {}
  dict for {name bits} $ports {
    set direction [lindex $bits 0 0]
    set indices [lsearch -all -inline -not [lmap bit $bits {lindex $bit 1}] {}]
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
      set range ""
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(WRAPPER)
  set handle [open $wrapper w]
  puts $handle "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  if {![link_design ${design}_wrapper]} {
    fail "the wrapper does not link to the model"
  }
} else {
  fail "TIMING_SIDE is $side, not flat or model"
}

# constraints
# The views SDC up to its port budgets holds the clocks, the mode, the loads
# and the derates. The flat side takes all of it. The model side takes what a
# top would: the core clock, the case analysis, the loads and the derates of
# the standard cells, which scale the model's delays as they scale the flat
# design's. The divided clock and the SRAM derates are inside the model, and
# its setup and hold checks were written with the derates applied.
set handle [open $sdc_file]
set head {}
set command ""
while {[gets $handle line] >= 0} {
  if {[string match "source *" $line]} {
    break
  }
  append command $line \n
  if {[info complete $command] && ![string match {*\\} [string trimright $line]]} {
    if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
      lappend head [string trim $command]
    }
    set command ""
  }
}
close $handle
if {![llength $head]} {
  fail "no constraints in $sdc_file"
}
set derates {}
foreach command $head {
  regexp {^\S+} $command name
  if {$name eq "set_timing_derate" && ($side eq "flat" || ![string match *get_lib_cells* $command])} {
    lappend derates $command
    continue
  }
  if {$side eq "model" && !($name in {create_clock set_case_analysis set_load}
      || ($name eq "set_clock_uncertainty" && [string match {*get_clocks core_clk\]} $command]))} {
    puts "inside the model: [lindex [split $command \n] 0]"
    continue
  }
  eval $command
}
# The top defines the forwarded clock on the model's pin, from core_clk.
if {$side eq "model"} {
  create_generated_clock -name s_axil_aclk -source [get_ports core_clk] -divide_by 2 [get_ports s_axil_aclk]
}
set_propagated_clock [all_clocks]
set clock [lindex [get_clocks core_clk] 0]
if {$clock eq ""} {
  fail "no core_clk in $sdc_file"
}
set period [sta::time_sta_ui [$clock period]]

# ports, by interface
proc port_group {name} {
  foreach {pattern group} {s_ant_* antenna m_beam_* beam m_est_* estimate s_axil_* axi4_lite
      scan_* scan test_mode scan core_rst_n reset core_clk clock} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  fail "port $name belongs to no interface"
}

set constant {}
set clock_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend clock_ports $name
  }
}
foreach command $head {
  if {[regexp {^set_case_analysis \S+ (.*)$} $command match objects]} {
    foreach port [subst $objects] {
      lappend constant [get_full_name $port]
    }
  }
}

set table [open $table_file w]

# insertion on the clock pin, without derates
if {$side eq "flat"} {
  with_output_to_variable report {report_clock_latency -clock core_clk}
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $report match early late]} {
      fail "no $edge latency of core_clk in the clock report"
    }
    puts $table "core_clk\tclock\tinsertion_min_$edge\t$early"
    puts $table "core_clk\tclock\tinsertion_max_$edge\t$late"
  }
} else {
  # The model's clock tree groups are read at no input slew, as the flat side
  # has no driver on the port either.
  set templates [dict create scalar {0}]
  set template ""
  set pin ""
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\w+)\)} $line match template]} {
      continue
    }
    if {$template ne "" && [regexp {^index_1\("([^"]*)"\)} $line match values]} {
      dict set templates $template [split $values ,]
      set template ""
      continue
    }
    if {[regexp {^pin\("([^"]+)"\)} $line match pin]} {
      set kind ""
      continue
    }
    if {$pin ne "core_clk"} {
      continue
    }
    regexp {^timing_type : (\w+);} $line match kind
    if {$kind ni {min_clock_tree_path max_clock_tree_path}} {
      continue
    }
    if {[regexp {^cell_(rise|fall)\((\w+)\)} $line match edge lookup]} {
      continue
    }
    if {[regexp {^values\("([-0-9.]+)} $line match value]} {
      if {![dict exists $templates $lookup] || [lindex [dict get $templates $lookup] 0] != 0} {
        fail "the $kind table of core_clk does not start at zero slew"
      }
      dict set insertion [string range $kind 0 2] $edge $value
    }
  }
  foreach extreme {min max} {
    foreach edge {rise fall} {
      if {![info exists insertion] || ![dict exists $insertion $extreme $edge]} {
        fail "no ${extreme}_clock_tree_path cell_$edge on core_clk in $liberty"
      }
      puts $table "core_clk\tclock\tinsertion_${extreme}_$edge\t[dict get $insertion $extreme $edge]"
    }
  }
}
foreach command $derates {
  eval $command
}

# port delays of zero against core_clk
# The slack at each port then reads as the model's own figure: setup and hold
# at the inputs, clock to output at the outputs.
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $constant} {
    lappend inputs $port
  }
}
set outputs {}
set forwarded {}
foreach port [all_outputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend forwarded $port
  } else {
    lappend outputs $port
  }
}
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs
report_worst_slack -max
set setup_uncertainty 0
set hold_uncertainty 0
foreach command $head {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks core_clk\]$} $command match kind value]} {
    set ${kind}_uncertainty $value
  }
}

proc figure {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# The timer gives a slack of exactly zero at a port that no path passes, such
# as an unread input, so such a port is asked for a path.
proc port_slack {port side direction} {
  set slack [get_property $port slack_$side]
  if {$slack == 0 && ![llength [find_timing_paths -$direction $port -path_delay $side]]} {
    return INF
  }
  return $slack
}

foreach port $inputs {
  set name [get_full_name $port]
  set group [port_group $name]
  set setup [port_slack $port max from]
  set hold [port_slack $port min from]
  if {[figure $setup] ne "none"} {
    set setup [expr {$period - $setup_uncertainty - $setup}]
  }
  if {[figure $hold] ne "none"} {
    set hold [expr {-$hold - $hold_uncertainty}]
  }
  puts $table "$name\t$group\tsetup\t[figure $setup]"
  puts $table "$name\t$group\thold\t[figure $hold]"
}
foreach port $outputs {
  set name [get_full_name $port]
  set group [port_group $name]
  set late [port_slack $port max to]
  set early [port_slack $port min to]
  if {[figure $late] ne "none"} {
    set late [expr {$period - $setup_uncertainty - $late}]
  }
  if {[figure $early] ne "none"} {
    set early [expr {$early + $hold_uncertainty}]
  }
  puts $table "$name\t$group\tclock_to_output_max\t[figure $late]"
  puts $table "$name\t$group\tclock_to_output_min\t[figure $early]"
}
# forwarded clock, by its arrival at the pin
foreach port $forwarded {
  set name [get_full_name $port]
  with_output_to_variable report [list report_arrival $port]
  foreach {mark edge} {{\^} rise v fall} {
    set letter [string index $edge 0]
    if {![regexp "\\($name $mark\\)\[^\n\]* $letter (\[-0-9.\]+):(\[-0-9.\]+)" $report match early late]} {
      fail "no $edge arrival of the forwarded clock at $name"
    }
    puts $table "$name\t[port_group $name]\tforwarded_${edge}_min\t[figure $early]"
    puts $table "$name\t[port_group $name]\tforwarded_${edge}_max\t[figure $late]"
  }
}
foreach name [concat $clock_ports $constant] {
  puts $table "$name\t[port_group $name]\tuntimed\t[expr {$name in $constant ? "constant" : "clock"}]"
}
close $table
puts "port timing: [llength $inputs] inputs, [llength $outputs] outputs, $corner, $side"
