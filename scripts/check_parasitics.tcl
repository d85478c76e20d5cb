source [file join [file dirname [info script]] view_libraries.tcl]

read_corner_libraries ss
read_verilog [require_file NETLIST]
link_design $design

# Every net of the SPEF must name a net of the netlist.
set spef [require_file SPEF_FILE]
set problems [quietly [list read_spef $spef]]
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  fail "the SPEF does not read cleanly against the netlist"
}

# drivers without parasitics
# A net with a driver and no load has no wire to extract, as where an unused
# output of a full adder is left open, so it is counted but passes.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $report match unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $report match partial]} {
  puts $report
  fail "no counts in the annotation report"
}
set listed [regexp -all -inline -line {^ (\S+)$} $report]
set pins [lmap {match pin} $listed {set pin}]
if {[llength $pins] != $unannotated + $partial} {
  fail "the annotation report lists [llength $pins] drivers against $unannotated and $partial counted"
}
set open 0
set missing {}
foreach name $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] == 0 && [llength $ports] == 0} {
    incr open
  } else {
    lappend missing "[get_full_name $net] ([llength $loads] loads)"
  }
}
set nets [llength [get_nets *]]
puts "parasitics: $nets nets, $unannotated drivers without parasitics of which $open drive no load, $partial in part"
foreach net [lrange $missing 0 19] {
  puts "FAIL no parasitics on $net"
}
if {[llength $missing] || $partial} {
  fail "[llength $missing] nets with loads and $partial in part have no parasitics"
}
puts "PASS parasitics: every net with a load is annotated from the SPEF"
