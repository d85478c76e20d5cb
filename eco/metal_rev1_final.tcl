source [file join $::env(FLOW_DIR) setup.tcl]

set block [ord::get_db_block]

proc fail {message} {
  error "metal eco final: $message"
}

# settings that the flow's last stage saves with the routed database
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set hold_options {}
hook route

# dont_touch marks
# A DEF carries none, so the stage's list of them is applied again.
set handle [open $::env(ECO_DONT_TOUCH) r]
set marked 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    fail "no $kind $name to mark dont_touch"
  }
  $object setDoNotTouch 1
  incr marked
}
close $handle

# final layout
# The DEF written back must equal the spliced one that the held-net check read.
save_stage final
write_def $::env(RESULTS)/final.def
if {[catch {exec cmp -s $::env(LOAD_DEF) $::env(RESULTS)/final.def}]} {
  fail "final.def differs from $::env(LOAD_DEF)"
}
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULTS)/final.v

# wiring and rules
check_placement
set wiring_faults [check_wiring -verbose]
# The check warns of metal inside a non-default rule's spacing (DRT-9801)
# without counting it, and the routing session could not see that spacing on
# the held clock nets, so the warning is counted here.
utl::teeStringBegin
drt::check_drc -output_file $::env(REPORTS)/final.drc.rpt
set drc_log [utl::teeStringEnd]
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {![regexp {check_drc: ([0-9]+) violations?} $drc_log -> counted] || $counted != $violations} {
  fail "the rule check's own count is missing from its output or differs from its $violations markers"
}
set rule_spacing 0
if {[string first DRT-9801 $drc_log] >= 0 && ![regexp {DRT-9801\] [^\n]* at ([0-9]+) places?} $drc_log -> rule_spacing]} {
  fail "cannot read the count of DRT-9801"
}
set antennas [check_antennas -report_file $::env(REPORTS)/final.antenna.rpt]

puts "metal eco final: $violations DRC violations, $rule_spacing places inside a non-default rule's spacing,\
  $wiring_faults wiring faults, $antennas antenna violations, $marked dont_touch marks"
if {$violations > 0 || $rule_spacing > 0 || $wiring_faults > 0 || $antennas > 0} {
  fail "the final layout has $violations DRC violations, $rule_spacing places inside a non-default rule's spacing,\
    $wiring_faults wiring faults and $antennas antenna violations"
}

# parasitics and reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_stage_timing $::env(REPORTS)/final.timing.rpt
report_design_area > $::env(REPORTS)/final.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final.electrical.rpt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
set handle [open $::env(REPORTS)/final.clock.rpt w]
report_clock_tree $handle
close $handle

# timing through the change's nets
set handle [open $::env(ECO_NETS) r]
set change_nets [split [string trim [read $handle]] \n]
close $handle
set timing_report $::env(REPORTS)/metal_eco.timing.rpt
file delete $timing_report
foreach name $change_nets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    fail "the timer has no net $name"
  }
  set slacks {}
  foreach corner $corners {
    foreach side {max min} {
      set paths [find_timing_paths -through $net -path_delay $side -scenes $corner]
      set slack [expr {$paths eq {} ? "none" : [format %.1f [get_property [lindex $paths 0] slack]]}]
      lappend slacks "$corner [expr {$side eq "max" ? "setup" : "hold"}] $slack"
      report_checks -through $net -path_delay $side -scenes $corner -format full_clock >> $timing_report
    }
  }
  puts "metal eco timing: $name: [join $slacks {, }]"
}
