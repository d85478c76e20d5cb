# pins at a released layout's places
# The pin placer spreads pins by the netlist's connections, so a changed
# netlist would move them. Once a layout is released, every signal pin is
# placed from its table instead.
set handle [open $pin_table r]
set placed 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $handle

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  error "pins: $placed placed from the table, but the design has $signal_pins signal pins"
}
puts "pins: $placed signal pins placed from $pin_table"
