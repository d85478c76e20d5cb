set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set hold_options {}
hook route

# global route
# Edges over their adjusted capacity are listed in the congestion report and
# do not stop the run, so the overflow is read there before detailed routing
# is trusted.
global_route -congestion_report_file $::env(REPORTS)/route.congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -skip_pin_swap -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/route.congestion_repair.rpt
estimate_parasitics -global_routing
save_stage global_route

set report $::env(REPORTS)/global_route
report_stage_timing $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# detailed route
detailed_route -output_drc $::env(REPORTS)/route.drc.rpt -verbose 1

# antennas
# The router cures antennas as it goes. The kit has no diode cell, so what
# remains is bridged in metal and routed again.
if {[check_antennas -report_file $::env(REPORTS)/route.antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS)/route.drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS)/route.antenna.rpt
}

save_stage route

# parasitics
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/route.spef
