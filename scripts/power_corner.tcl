source [file join [file dirname [info script]] view_libraries.tcl]

if {![info exists ::env(CORNER)] || ![info exists ::env(SRAM_MW)]} {
  fail "CORNER and SRAM_MW must be set"
}
set corner [string tolower $::env(CORNER)]
set sram_mw $::env(SRAM_MW)

# design
read_corner_libraries $corner
read_verilog [require_file NETLIST]
link_design $design
read_spef [require_file SPEF_FILE]
read_sdc [require_file SDC_FILE]
# Ideal clocks would reach the register clock pins with no slew, so the
# tree's own slews are used, as in the routed design.
set_propagated_clock [all_clocks]

# supply voltage of the corner, from the kit's Liberty
set tag [string toupper $corner]
set lib [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_*.lib]
if {[llength $lib] != 1} {
  fail "no single SEQ RVT library at $tag"
}
set handle [open [lindex $lib 0]]
set text [read $handle 20000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text match volts]} {
  fail "no nom_voltage in [lindex $lib 0]"
}

# activity
# The sign-off power run writes the activity of its workload as Tcl, one
# line a pin or port: set "::so::activity(NAME)" {DENSITY DUTY}, with the
# density in transitions per second and hierarchy in NAME written with dots.
# The lines are read in an interpreter of their own, so nothing else in the
# file runs.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open [require_file ACTIVITY]]
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    $reader eval $line
  }
}
close $handle
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
if {![array size activity]} {
  fail "no activity in $::env(ACTIVITY)"
}

set_cmd_units -time ns
proc activity_of {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::activity($name)]} {
    return {}
  }
  lassign $::activity($name) density duty
  return [list -density [expr {$density * 1e-9}] -duty $duty]
}

foreach port [all_inputs -no_clocks] {
  set values [activity_of $port]
  if {[llength $values]} {
    set_power_activity -input_ports $port {*}$values
  }
}
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set inst [$pin instance]
  if {[$inst liberty_cell] eq "NULL" || [$pin net] eq "NULL"} {
    continue
  }
  incr pins
  set values [activity_of $pin]
  if {[llength $values]} {
    set_power_activity -pins $pin {*}$values
    incr annotated
  }
}
puts [format "activity on %d of %d connected pins" $annotated $pins]
if {$annotated < 0.95 * $pins} {
  fail "activity covers less than 95% of the pins"
}

# power
with_output_to_variable report {report_power -digits 6}
puts $report
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report match internal switching leakage total]} {
    fail "no $group line in the power report"
  }
  dict set groups $group $total
}

set srams 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $macro_masters} {
    incr srams
  }
}
set sram_liberty_mw [expr {1e3 * [dict get $groups Macro]}]
set added_mw [expr {$srams * $sram_mw}]
set total_mw [expr {1e3 * [dict get $groups Total] + $added_mw}]
puts [format "corner %s, %.2f V" $corner $volts]
puts [format "standard cells %.2f mW" [expr {1e3 * [dict get $groups Total] - $sram_liberty_mw}]]
puts [format "SRAMs %d, %.2f mW from Liberty and %.2f mW added" $srams $sram_liberty_mw $added_mw]
puts [format "total %.2f mW, %.1f mA" $total_mw [expr {$total_mw / $volts}]]
