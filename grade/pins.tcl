# pins at the two-port block's places
# The pin placer spreads pins by the netlist's connections, so a netlist of
# its own would move them. Every signal pin is placed from the two-port
# block's table instead.
set handle [open [file join [file dirname [info script]] grade_pins.txt] r]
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
puts "pins: $placed signal pins placed at the two-port block's places"
