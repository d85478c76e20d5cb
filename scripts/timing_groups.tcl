# Worst setup slack at the slow corner by group of paths, for the timing
# study of the speed grade at placement (ideal clocks) and on the routed
# design (propagated clocks, extracted parasitics).
#
# Environment: LOAD_DB (a saved layout), SDC_FILE, STUDY_TABLE (the table to
# write), and SPEF_FILE for a routed layout. The flow's setup is sourced from
# FLOW_DIR (the flow copy that built the layout).
#
# Register groups are named by the registers that their paths end at, each
# register in the first group whose pattern it matches; the SRAM groups by
# the macros that paths start or end at, and the port groups by their ports.
# A group that matches no cell, or has no path, fails the study: it is never
# reported as a slack.

set routed [info exists ::env(SPEF_FILE)]
if {$routed} {
  set ::clock_tree_built 1
}
source [file join $::env(FLOW_DIR) setup.tcl]
if {!$routed} {
  estimate_parasitics -placement
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# first match wins, so narrower patterns come first
set register_groups {
  "FFT stage 1"          {^u_bse\.u_fft\.gen_stage1}
  "twiddles"             {^u_bse\.u_fft\.gen_twiddle_row}
  "FFT stage 2"          {^u_bse\.u_fft\.gen_stage2}
  "FFT beam registers"   {^u_bse\.u_fft\.gen_beam}
  "despreader"           {^u_bse\.u_despread\.}
  "accumulator loop"     {^u_bse\.u_accum\..*acc_q}
  "accumulator control"  {^u_bse\.u_accum\.}
  "selector"             {^u_bse\.u_update\.u_selector\.}
  "update unit"          {^u_bse\.u_update\.}
  "crossbar"             {^u_bse\.u_crossbar\.}
  "estimate output"      {^u_bse\.u_est_out\.}
  "pilot generator"      {^u_bse\.u_pilot\.}
  "ingress"              {^u_bse\.u_ingress\.}
  "registers and AXI4-Lite" {^u_bse\.u_(regs|axil)\.}
  "other"                {.}
}

set members [dict create]
foreach {name pattern} $register_groups {
  dict set members $name {}
}
foreach cell [all_registers -edge_triggered] {
  set cell_name [get_full_name $cell]
  foreach {name pattern} $register_groups {
    if {[regexp $pattern $cell_name]} {
      dict lappend members $name $cell
      break
    }
  }
}

set macros [get_cells -quiet -hierarchical *u_macro]
if {[llength $macros] != 7} {
  fail "found [llength $macros] SRAMs, not 7"
}

set table [open $::env(STUDY_TABLE) w]
puts $table "group\tcells\tworst setup slack (ps)\tstartpoint\tendpoint"
proc write_group {name count paths} {
  if {[llength $paths] == 0} {
    fail "group $name: no path"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  puts $::table [format "%s\t%s\t%.1f\t%s\t%s" $name $count $slack $start $end]
  puts [format "study: %-26s %8.1f ps  %s -> %s" $name $slack $start $end]
}

set registers [all_registers -edge_triggered]
foreach {name pattern} $register_groups {
  set cells [dict get $members $name]
  if {[llength $cells] == 0} {
    if {$name eq "other"} {
      continue
    }
    fail "group $name: no register matches $pattern"
  }
  write_group $name [llength $cells] \
    [find_timing_paths -from $registers -to $cells -path_delay max -group_path_count 1 -sort_by_slack]
}
# the loop alone: from an accumulator register back to one
set loop [dict get $members "accumulator loop"]
write_group "accumulator loop, register to register" [llength $loop] \
  [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1 -sort_by_slack]
write_group "SRAM paths, reads" 7 [find_timing_paths -from $macros -path_delay max -group_path_count 1 -sort_by_slack]
write_group "SRAM paths, writes" 7 [find_timing_paths -to $macros -path_delay max -group_path_count 1 -sort_by_slack]

# ports: the streams and the test inputs on core_clk, and AXI4-Lite apart
set lite_inputs [get_ports -quiet s_axil_*]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match s_axil_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
set lite_outputs {}
foreach port [all_outputs] {
  if {[string match s_axil_* [get_full_name $port]]} {
    lappend lite_outputs $port
  } else {
    lappend outputs $port
  }
}
write_group "input ports" [llength $inputs] [find_timing_paths -from $inputs -path_delay max -group_path_count 1 -sort_by_slack]
write_group "output ports" [llength $outputs] [find_timing_paths -to $outputs -path_delay max -group_path_count 1 -sort_by_slack]
write_group "AXI4-Lite inputs" [llength $lite_inputs] \
  [find_timing_paths -from $lite_inputs -path_delay max -group_path_count 1 -sort_by_slack]
write_group "AXI4-Lite outputs" [llength $lite_outputs] \
  [find_timing_paths -to $lite_outputs -path_delay max -group_path_count 1 -sort_by_slack]
foreach clock {lite_clk s_axil_aclk} {
  write_group "AXI4-Lite, $clock" - [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -sort_by_slack]
}
close $table
puts "study: written to $::env(STUDY_TABLE)"
