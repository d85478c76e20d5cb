set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "$root/signoff/$design.limits.toml"}]

set failures 0
proc result {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# instances by kind
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# outline
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - $aspect_ratio) <= 0.005}] \
  [format "aspect ratio %.4f, target %.2f" $ratio $aspect_ratio]

if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ($core_width * $core_height)}]
  result [expr {abs($utilization - $start_utilization) <= 0.01}] \
    [format "starting utilization %.1f%%, target %.0f%% within one point" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}

# macros
proc pin_edge {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set votes [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [box_of $iterm] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr votes $nearest
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing $votes] 0]
}

set pairs {}
set power_stores {}
set output_banks {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [regsub {chan_store_(lo|hi)} $name {chan_store} key]} {
    dict lappend pairs $key $inst
  } elseif {$master eq "fakeram7_64x256" && [string match *power_store* $name]} {
    lappend power_stores $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend output_banks $inst
  } else {
    result 0 "macro $name ($master) has no place in the floorplan"
  }
}
result [expr {[dict size $pairs] >= 1 && [llength $power_stores] == 1 && [llength $output_banks] == 2}] \
  "[dict size $pairs] channel-store pairs, [llength $power_stores] beam-power store, [llength $output_banks] output banks"

proc on_edge {box side} {
  lassign $box x0 y0 x1 y1
  set slack [expr {$::macro_halo + 0.3}]
  switch $side {
    north {return [expr {$y1 >= $::core_y1 - $slack}]}
    south {return [expr {$y0 <= $::core_margin + $slack}]}
    east {return [expr {$x1 >= $::core_x1 - $slack}]}
  }
}

dict for {key pair} $pairs {
  if {[llength $pair] != 2} {
    result 0 "$key has [llength $pair] macros, not two"
    continue
  }
  lassign $pair first second
  if {[lindex [box_of $first] 0] > [lindex [box_of $second] 0]} {
    lassign $pair second first
  }
  set west_edge [pin_edge $first]
  set east_edge [pin_edge $second]
  lassign [box_of $first] fx0 fy0 fx1 fy1
  lassign [box_of $second] sx0 sy0 sx1 sy1
  set facing [expr {$west_edge eq "east" && $east_edge eq "west" && abs($fy0 - $sy0) < 0.01 && $sx0 > $fx1}]
  result $facing "$key pins face a shared channel ([$first getOrient] $west_edge, [$second getOrient] $east_edge, channel [format %.2f [expr {$sx0 - $fx1}]] um)"
  set rows {}
  foreach side {north south} {
    if {[on_edge [box_of $first] $side] && [on_edge [box_of $second] $side]} {
      lappend rows $side
    }
  }
  result [expr {[llength $rows] == 1}] "$key stands in the north row or the south row"
}
foreach inst $power_stores {
  set box [box_of $inst]
  result [expr {[pin_edge $inst] eq "west" && [on_edge $box north] && [on_edge $box east]}] \
    "[$inst getName] in the northeast corner with pins to the west ([$inst getOrient])"
}

# The output banks stand in the northeast below the beam-power store.
foreach inst $output_banks {
  lassign [box_of $inst] x0 y0 x1 y1
  set placed [expr {$x0 > $die_width / 2 && $y1 > $die_height / 2}]
  result [expr {[pin_edge $inst] eq "west" && $placed}] \
    "[$inst getName] at the east edge below the stores with pins to the west ([$inst getOrient])"
}

# keep-outs
set rows_in_halo 0
foreach row [$block getRows] {
  foreach inst $macros {
    if {[overlaps [box_of $row] [grow [box_of $inst] [expr {$macro_halo - 0.01}]]]} {
      incr rows_in_halo
    }
  }
}
result [expr {$rows_in_halo == 0}] "no row within the [format %.2f $macro_halo] um macro halo ($rows_in_halo found)"

set cells_in_halo 0
foreach inst [concat $cells $taps] {
  if {![$inst isPlaced]} {
    continue
  }
  foreach macro $macros {
    if {[overlaps [box_of $inst] [grow [box_of $macro] [expr {$macro_halo - 0.01}]]]} {
      incr cells_in_halo
    }
  }
}
result [expr {$cells_in_halo == 0}] "no cell within a macro halo ($cells_in_halo found)"

set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    incr channel_blockages
  }
}
result [expr {$channel_blockages >= [dict size $pairs]}] \
  "$channel_blockages partial blockages over [dict size $pairs] pair channels"

# SRAM clock pins
# Each SRAM is clocked through a gate of its own that stands at the clock
# pin, so a row must lie within the halos and the gate strip of that pin.
set gate_reach [expr {2 * $macro_halo + $gate_strip}]
set rows [lmap row [$block getRows] {box_of $row}]
foreach inst $macros {
  set clock [$inst findITerm clk]
  if {$clock eq "NULL"} {
    result 0 "[$inst getName] has no clock pin"
    continue
  }
  lassign [box_of $clock] px0 py0 px1 py1
  set x [expr {($px0 + $px1) / 2}]
  set y [expr {($py0 + $py1) / 2}]
  set nearest inf
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set distance [expr {max($rx0 - $x, 0, $x - $rx1) + max($ry0 - $y, 0, $y - $ry1)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  result [expr {$nearest <= $gate_reach}] \
    "[$inst getName] clock pin [format %.2f $nearest] um from a row (at most [format %.2f $gate_reach])"
}

# pin sides
proc pin_side {bterm} {
  lassign [box_of $bterm] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
    south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
  set nearest [lsort -real -stride 2 -index 1 $distances]
  if {[lindex $nearest 1] > 1.0} {
    return [list inside $x $y]
  }
  return [list [lindex $nearest 0] $x $y]
}

set corner_reach [expr {0.05 * $die_width}]
set rules [list \
  {s_ant_*} {$side eq "west"} "west" \
  {m_beam_*} {$side eq "east" && $y < $die_height / 2} "east, south half" \
  {m_est_*} {$side eq "east" && $y >= $die_height / 2} "east, north half" \
  {s_axil_*} {$side eq "north" && $x < $die_width / 3} "north, west third" \
  {core_clk} {$side eq "south" && $x < $corner_reach} "southwest corner" \
  {core_rst_n} {$side eq "south" && $x < 2 * $corner_reach} "south, next to the clock" \
  {test_mode} {$side eq "south"} "south" \
  {scan_*} {$side eq "south"} "south"]
set misplaced {}
set unmatched {}
set signal_top [layer_level [lindex [split $signal_layers -] 1]]
set pins_above 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side x y
  set matched 0
  foreach {pattern rule text} $rules {
    if {[string match $pattern $name]} {
      set matched 1
      if {![expr $rule]} {
        lappend misplaced "$name ($side, wanted $text)"
      }
      break
    }
  }
  if {!$matched} {
    lappend unmatched $name
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        incr pins_above
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
result [expr {[llength $unmatched] == 0}] "every port has a side ([llength $unmatched] without: [lrange $unmatched 0 4])"

# layers
set top_limit ""
if {[file exists $limits_file]} {
  set handle [open $limits_file]
  regexp -line {^\s*top_layer\s*=\s*"(\w+)"} [read $handle] -> top_limit
  close $handle
}
result [expr {$top_limit ne "" && $signal_top <= [layer_level $top_limit]}] \
  "signal layers $signal_layers and clock layers $clock_layers within the limit [expr {$top_limit eq "" ? "(none read from $limits_file)" : $top_limit}]"
result [expr {[layer_level [lindex [split $clock_layers -] 1]] <= $signal_top}] "clock layers within the signal layers"
result [expr {$pins_above == 0}] "no signal pin above [lindex [split $signal_layers -] 1] ($pins_above found)"

set wires_above 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $signal_top} {
      incr wires_above
    }
  }
}
result [expr {$wires_above == 0}] "no signal wire above [lindex [split $signal_layers -] 1] ($wires_above found)"

if {$stage eq "floorplan"} {
  puts "[expr {$failures ? "FAILED" : "PASSED"}] floorplan checks on $def_file ($failures failed)"
  exit [expr {$failures ? 1 : 0}]
}

# supply pins
foreach supply {VDD VSS} {
  set on_layer 0
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          incr on_layer
        }
      }
    }
  }
  result [expr {$on_layer > 0}] "$supply pins on $supply_pin_layer ($on_layer shapes)"
}

# scan flops
proc is_flop {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [expr {"CLK" in $pins && ("Q" in $pins || "QN" in $pins)}]
}
proc is_scan_flop {master} {
  return [expr {[is_flop $master] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_flop $master] && [string match {[BI][UN][FV]*} [$master getName]]}]
}

set flops {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    lappend flops $inst
  } elseif {[is_flop $master]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $plain] flops without scan [lrange $plain 0 2]"

# pins reached from a net through buffers and inverters
proc reach {net pin_name} {
  set found {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin_name && [is_scan_flop [$inst getMaster]]} {
        lappend found $inst
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $found $ports [dict size $seen]]
}

# chains
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    result 0 "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set fault ""
  while {1} {
    lassign [reach $net SI] next ports
    if {[llength $next] == 0} {
      if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} {
        set fault "ends at [expr {[llength $ports] ? $ports : "nothing"}] after $length flops"
      }
      break
    }
    if {[llength $next] > 1 || [llength $ports] > 0} {
      set fault "forks after $length flops to [lmap inst $next {$inst getName}] $ports"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain $inst]} {
      set fault "meets [$inst getName] a second time"
      break
    }
    dict set on_chain $inst $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  result [expr {$fault eq ""}] "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length flops $fault"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {[llength $lengths] == $scan_chains && $longest - $shortest <= max(2, 0.02 * $longest)}] \
  "$scan_chains chains of about equal length ($shortest to $longest flops)"
result [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] scan flops on a chain"

# scan enable tree
set enable_port [$block findBTerm scan_en]
set enable [expr {$enable_port eq "NULL" ? "NULL" : [$enable_port getNet]}]
lassign [reach $enable SE] enabled ports nets
set direct 0
foreach iterm [expr {$enable eq "NULL" ? {} : [$enable getITerms]}] {
  if {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop [[$iterm getInst] getMaster]]} {
    incr direct
  }
}
result [expr {[llength $enabled] == [llength $flops] && $direct == 0 && $nets > $scan_chains}] \
  "scan_en reaches [llength $enabled] of [llength $flops] scan flops over $nets buffered nets, $direct straight from the port"

puts "[expr {$failures ? "FAILED" : "PASSED"}] placement checks on $def_file ($failures failed)"
exit [expr {$failures ? 1 : 0}]
