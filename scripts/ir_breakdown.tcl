# Static drop of one supply net, with the bumps as given and the resistance of
# chosen layers scaled, to find which layers the drop of a sign-off run is in.
#
#   IR_DB       database of the routed design, read by OpenROAD
#   IR_POWER    instance power table (instance, cell, internal, switching, leakage, total in W)
#   IR_SOURCES  one feed box a line: layer x0 y0 x1 y1 (um)
#   IR_NET      supply net, IR_VOLTS its voltage
#   IR_SCALE    optional list of layer factor pairs, such as "M8 0.001 M9 0.001"
#   IR_OUT      voltage file to write
#
# The last line is "IR <net> worst <mV> at <x> <y> <instance> average <mV>".

foreach name {IR_DB IR_POWER IR_SOURCES IR_NET IR_VOLTS IR_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}

# sheet resistance per square and resistance per cut, from the kit's
# extraction rules
set resistances {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : {}}]

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
  puts "Error: no net $::env(IR_NET)"
  exit 1
}

dict for {layer ohms} $resistances {
  if {[dict exists $scale $layer]} {
    set ohms [expr {$ohms * [dict get $scale $layer]}]
  }
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# instance power
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header "\t"] end] ne "total_w"} {
  puts "Error: $::env(IR_POWER) has no total_w column"
  exit 1
}
# The table names instances without the escapes that the database keeps.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set loaded 0
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {![dict exists $instances [lindex $fields 0]]} {
    puts "Error: no instance [lindex $fields 0]"
    exit 1
  }
  set inst [dict get $instances [lindex $fields 0]]
  psm::set_inst_power $inst [sta::cmd_scene] [lindex $fields end]
  incr loaded
}
close $handle
puts "instances with power: $loaded"

# feed boxes
# The solver feeds a net at its pins, so the net's own pins become wires and
# the feed boxes become its only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net feed]
}
set pin [odb::dbBPin_create $port]
set handle [open $::env(IR_SOURCES)]
set boxes 0
while {[gets $handle line] >= 0} {
  if {[llength $line] != 5} {
    puts "Error: cannot read feed box '$line'"
    exit 1
  }
  lassign $line layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  incr boxes
}
close $handle
if {!$boxes} {
  puts "Error: no feed box"
  exit 1
}
$pin setPlacementStatus FIRM
puts "feed boxes: $boxes"

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)

# worst and mean drop over the instance pins
set handle [open $::env(IR_OUT)]
gets $handle header
set worst -1
set total 0.0
set count 0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] inst terminal layer x y volts
  set drop [expr {$::env(IR_NET) eq "VSS" ? $volts : $::env(IR_VOLTS) - $volts}]
  set total [expr {$total + $drop}]
  incr count
  if {$drop > $worst} {
    set worst $drop
    set spot [list $x $y $inst]
  }
}
close $handle
if {!$count} {
  puts "Error: the voltage file lists no pin"
  exit 1
}
puts [format "IR %s worst %.2f at %s %s %s average %.2f" $::env(IR_NET) [expr {1000 * $worst}] {*}$spot \
  [expr {1000 * $total / $count}]]
