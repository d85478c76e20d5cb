set ::clock_tree_built 1
set ::env(SPEF_FILE) $::env(RESULTS)/route.spef
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set hold_options {}
hook route

# timing of the routed layout
report_stage_timing $::env(REPORTS)/eco_before.timing.rpt

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# The repairs run on the extracted parasitics. Cells that were routed are
# locked while the new and resized ones are legalized, so that only those move.
global_route -start_incremental
repair_design
repair_timing -setup -hold -skip_pin_swap -hold_margin $eco_hold_margin {*}$hold_options
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells are routed again from the start.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set fresh [expr {![dict exists $routed $name] || [dict get $routed $name] ne
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  if {!$fresh} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco.congestion.rpt
detailed_route -output_drc $::env(REPORTS)/eco.drc.rpt -verbose 1

# antennas
if {[check_antennas -report_file $::env(REPORTS)/eco.antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS)/eco.drc.rpt -verbose 1
}

# fill
filler_placement $fill_cells
global_connect
check_placement

save_stage final
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULTS)/final.v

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
