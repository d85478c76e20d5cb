source [file join $::env(FLOW_DIR) setup.tcl]

set block [ord::get_db_block]

proc fail {message} {
  error "metal eco route: $message"
}

# the change's nets
set handle [open $::env(ECO_NETS) r]
set change_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    fail "no net $name"
  }
  dict set change_nets $name 1
}
close $handle

set cells [llength [$block getInsts]]

# hold every other net
# The router moves wires of ordinary nets that stand in its way, whatever
# their wire type or dont_touch mark, so each net outside the change becomes
# special with its shapes as special wires, which it leaves in place.
# Nothing but the change's wiring is taken from this session.
# Special wires lose the clock nets' non-default spacing, which the router
# would then break, so each metal shape of such a net is ringed by an
# obstruction as wide as the rule's spacing exceeds the layer's own.
proc keep_rule_spacing {rule layer x1 y1 x2 y2} {
  if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] eq "NULL"} {
    return 0
  }
  set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
  if {$extra <= 0} {
    return 0
  }
  odb::dbObstruction_create [ord::get_db_block] $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
    [expr {$x2 + $extra}] [expr {$y2 + $extra}]
  return 1
}

set held 0
set held_shapes 0
set rings 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $change_nets [$net getName]]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
        if {$rule ne "NULL"} {
          foreach box [$via getBoxes] {
            incr rings [keep_rule_spacing $rule [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        if {$rule ne "NULL"} {
          incr rings [keep_rule_spacing $rule [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco route: [dict size $change_nets] nets to route, $held nets held with $held_shapes shapes,\
  $rings obstructions for the spacing of non-default rules"

# route
# Routing is not timing-driven here, because every other net is special.
# Antenna violations are cured by metal bridges alone, which add no cell.
set routing_layers [expr {[info exists ::env(ECO_ROUTING_LAYERS)] ? $::env(ECO_ROUTING_LAYERS) : $signal_layers}]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
set hold_options {}
hook route
global_route -critical_nets_percentage 0 -congestion_report_file $::env(REPORTS)/metal_eco.congestion.rpt
detailed_route -no_timing -bridge_antennas -output_drc $::env(REPORTS)/metal_eco.drc.rpt -verbose 1

# no cell added, wiring on every net of two pins or more
if {[llength [$block getInsts]] != $cells} {
  fail "the route changed the cell count from $cells to [llength [$block getInsts]]"
}
set antennas 0
foreach name [dict keys $change_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    fail "$name has no wiring after the route"
  }
  incr antennas [check_antennas -net $name]
}
puts "metal eco route: $antennas antenna violations on the change's nets"

write_def $::env(RESULTS)/metal_eco_routed.def
