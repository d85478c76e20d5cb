source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc distance {box x y} {
  return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
}

# clock entry
# The divider and the bypass take the fast flavour of their cells, since
# their delay counts in full against the lite_clk insertion.
set root_net [[$block findBTerm core_clk] getNet]
set bypass [$block findInst [get_full_name [[lindex [get_property [get_clocks lite_clk] sources] 0] instance]]]
set divider NULL
foreach iterm [$bypass getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] findITerm CLK] ne "NULL"} {
        set divider [$driver getInst]
      }
    }
  }
}
foreach inst [list $divider $bypass] {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_L fast
  replace_cell [$inst getName] $fast
}

# sinks kept off the tree
# The divider and the bypass are clocked from the root, outside the balanced
# leaves, and the forwarded clock leaves from the lite_clk tree, not from its
# root.
set root_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $divider || $inst eq $bypass} {
    lappend root_loads $iterm
  }
}
foreach iterm $root_loads {
  $iterm disconnect
}
# The port's net keeps the bypass output under a name of its own, so the
# port can take its name back later without two drivers on one name.
set forwarded [$block findBTerm s_axil_aclk]
set lite_root [$forwarded getNet]
$forwarded disconnect
$lite_root rename lite_clk_root

# SRAM clocks
# The SRAM clock pins stay on the register tree and are built ahead of the
# registers, so the SRAM inputs, launched from the leaves, get their hold
# time from the tree and not from delay cells. Each macro is clocked through
# a gate of its own, and the lead is set on the macro pin behind that gate,
# so the tree builder takes the gate's delay off it. The lead is asked at the
# slow corner, where the tree is built, and comes to about 60% of it at the
# fast corner, where hold is decided.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  foreach load [[$gated getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend sram_clock_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
}
foreach pin $sram_clock_pins {
  set_clock_latency -$sram_clock_lead $pin
}

# input registers
# The port budgets count from the mean clock arrival with no minimum input
# delay, so a register that takes a port straight from its buffer needs its
# whole clock arrival, derated, as delay in its data path. These registers are
# built ahead of the others instead, which costs nothing at their inputs,
# where 534 ps of the period are left to the port's path.
proc capture_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend found [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[capture_pins [output_net $inst]]
    }
  }
  return $found
}
set input_clock_pins {}
foreach port [get_ports -quiet $input_lead_ports] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [capture_pins $net] {
    lappend input_clock_pins [get_pins [[$iterm getInst] getName]/CLK]
  }
}
puts "cts: [llength $input_clock_pins] input registers built $input_clock_lead ps ahead"
foreach pin $input_clock_pins {
  set_clock_latency -$input_clock_lead $pin
}

set cts_options {}
set hold_options {}
hook cts
clock_tree_synthesis -buf_list $clock_buffers {*}$cts_options
foreach pin [concat $sram_clock_pins $input_clock_pins] {
  unset_clock_latency $pin
}

foreach iterm $root_loads {
  $iterm connect $root_net
}

# scan order by clock leaf
order_chains_by_leaf $scan_chains $scan_band

# tree nets
# Nets reached from a root through buffers alone are ungated. A leaf buffer
# drives register clock pins.
proc ungated_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL" && $next ni $found} {
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}

# pins of the nets one buffer level ahead of the register leaves
proc leaf_inputs {root} {
  set found {}
  foreach net [ungated_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [drives_registers [output_net $inst]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc nearest {iterms x y} {
  set best {}
  foreach iterm $iterms {
    set gap [distance [[$iterm getInst] getBBox] $x $y]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $iterm]
    }
  }
  return [lindex $best 1]
}

# forwarded clock
# A buffer beside the nearest lite_clk leaf, fed from the level above it,
# drives s_axil_aclk, so the pin sees the clock about when the registers do.
set lite_net [[$bypass findITerm Y] getNet]
set port_box [[lindex [$forwarded getBPins] 0] getBBox]
set leaf_input [nearest [leaf_inputs $lite_net] [$port_box xCenter] [$port_box yCenter]]
set leaf [$leaf_input getInst]
set port_buffer [odb::dbInst_create $block [$leaf getMaster] forwarded_clock_buffer]
[$port_buffer findITerm A] connect [$leaf_input getNet]
set port_net [odb::dbNet_create $block [$forwarded getName]]
[$port_buffer findITerm Y] connect $port_net
$forwarded connect $port_net
$port_buffer setLocation {*}[$leaf getLocation]
$port_buffer setPlacementStatus PLACED
detailed_placement

# lite_clk trunk
# With the divider on the root, the lite_clk registers come out ahead of the
# core_clk leaves. Buffers behind the bypass, at the clock entry, close the
# gap at the slow corner one stage at a time, so the two sets of leaves line
# up and the hold repair between the clocks stays small.
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
estimate_parasitics -placement
set core_mean [mean [dict values [clock_latencies core_clk ss]]]
for {set stage 0} {$stage < 16} {incr stage} {
  set gap [expr {$core_mean - [mean [dict values [clock_latencies lite_clk ss]]]}]
  puts [format "cts: lite_clk leaves %.1f ps ahead of core_clk with %d trunk buffers" $gap $stage]
  if {$gap < $lite_trunk_step / 2.0} {
    break
  }
  set lite_net [[$bypass findITerm Y] getNet]
  insert_buffer -buffer_cell $lite_trunk_buffer -net [get_nets [$lite_net getName]] \
    -buffer_name lite_clk_trunk_$stage -net_name lite_clk_trunk_$stage \
    -location [list [expr {double([[$bypass getBBox] xMax]) / $dbu}] [expr {double([[$bypass getBBox] yMin]) / $dbu}]]
  detailed_placement
  estimate_parasitics -placement
}

# scan mode clock of lite_clk
# In test mode the bypass takes core_clk from the root, without the divider,
# and the lite_clk registers would clock about 38 ps (FF) to 73 ps (SS) ahead
# of the functional mode. Buffers on that input stand in for the divider's
# clock-to-output delay, which they follow from corner to corner, so the
# paths between the two sets of registers time alike in both modes.
set test_input NULL
foreach iterm [$bypass getITerms] {
  if {[$iterm getNet] eq $root_net} {
    set test_input $iterm
  }
}
if {$test_input eq "NULL"} {
  error "cts: [$bypass getName] takes no input from the root"
}
set test_pin [get_pins [$bypass getName]/[[$test_input getMTerm] getName]]
set location [list [expr {double([[$bypass getBBox] xMin]) / $dbu}] [expr {double([[$bypass getBBox] yMin]) / $dbu}]]
for {set stage 0} {$stage < $scan_bypass_buffers} {incr stage} {
  insert_buffer -buffer_cell $scan_bypass_buffer -load_pins $test_pin \
    -buffer_name scan_bypass_$stage -net_name scan_bypass_$stage -location $location
}
detailed_placement

# constraints with the tree
# Port budgets now count from the mean clock arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set handle [open $::env(REPORTS)/cts_tree.clock.rpt w]
report_clock_tree $handle
close $handle
save_stage cts_tree

# repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -hold -skip_pin_swap -hold_margin $hold_margin {*}$hold_options
detailed_placement
estimate_parasitics -placement

# hold cells
# Count the cells that hold repair put ahead of SRAM inputs, as a measure of
# how well the early SRAM clock works.
set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_cells
  set net [output_net $inst]
  while {$net ne "NULL"} {
    set next NULL
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        incr sram_hold_cells
        set next NULL
        break
      }
      if {[string match hold* [[$load getInst] getName]]} {
        set next [output_net [$load getInst]]
      }
    }
    set net $next
  }
}

set report $::env(REPORTS)/cts
set handle [open $report.clock.rpt w]
report_clock_tree $handle
puts $handle [format "hold cells %d, of them ahead of SRAM inputs %d" $hold_cells $sram_hold_cells]
close $handle
report_design_area > $report.area.rpt
report_stage_timing $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

save_stage cts
write_def $::env(RESULTS)/cts.def
