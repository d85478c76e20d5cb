source [file join [file dirname [info script]] view_libraries.tcl]

read_corner_libraries ss
read_verilog [require_file NETLIST]
link_design $design

# Any warning or error while the SDC is read fails it, and first among them
# a name that matches nothing in the netlist.
set sdc [require_file SDC_FILE]
set problems [quietly [list read_sdc $sdc]]
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  fail "[file tail $sdc] does not read cleanly against the netlist"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  fail "[file tail $sdc] defines no clock"
}
puts "PASS [file tail $sdc]: read without a warning, clocks [join [lsort $clocks] {, }]"
