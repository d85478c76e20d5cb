set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# One corner is loaded in each session, since with several the generated
# clocks and the fast view would take the slow latencies.
set corner [lindex $corners 0]
set views $::env(VIEWS)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_sdc $views/$design.sdc
}
