source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, before the chains exist
global_placement -timing_driven -density $place_density
save_stage global_place

# clock gates by their loads
# Each gate moves to the middle of the clock pins that it drives, so a bank's
# gate stands among its registers and an SRAM's gate at the clock pin of its
# macro. The legal placement below puts them on the rows, and the SRAMs'
# orientations bring every clock pin next to one.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} {
      set box [$load getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr loads
    }
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$x / $loads - [$box getDX] / 2}] [expr {$y / $loads - [$box getDY] / 2}]
}

stitch_scan_chains $scan_chains $scan_enable_fanout $scan_band
save_stage scan

# port buffers
# Every port that switches meets a buffer first. test_mode, held constant in
# every mode, is left without.
buffer_ports -inputs -outputs

# legal placement
estimate_parasitics -placement
repair_design
detailed_placement

# timing before repair
report_worst_slack -max
report_tns -max

# Setup misses under ideal clocks are repaired here, so that the clock tree
# starts from a placement that meets the period. Pins are not swapped and
# cones are not rebuilt, so that the equivalence proof can still use the
# hints that synthesis left.
repair_timing -setup -skip_pin_swap
detailed_placement
save_stage place

# gates
check_placement
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $::env(REPORTS)/place.setup.rpt
set handle [open $::env(REPORTS)/place.setup.rpt]
set faults {}
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {[string match "  *" $line] && $name ni $clock_ports} {
    lappend faults $name
  }
}
close $handle
if {[llength $faults]} {
  error "place: [llength $faults] unconstrained or unclocked pins, such as [lrange $faults 0 4]"
}

set report $::env(REPORTS)/place
report_design_area > $report.area.rpt
report_worst_slack -max > $report.timing.rpt
report_tns -max >> $report.timing.rpt
report_worst_slack -min >> $report.timing.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -format full >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

write_def $::env(RESULTS)/placed.def
