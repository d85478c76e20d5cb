# Spare groups and the revision pairs, placed after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# occupied spans by row
# Macros with their halos, placement blockages (the pin channels between
# SRAMs among them) and every cell that is already fixed count as occupied.
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  lappend rows $row
  dict set taken [$row getName] $spans
}

proc row_free {row span_left span_right} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set left [expr {max($span_left, [$box xMin])}]
  set right [expr {min($span_right, [$box xMax])}]
  set free {}
  foreach span [lsort -integer -index 0 [dict get $::taken [$row getName]]] {
    lassign $span x0 x1
    if {$x1 <= $left || $x0 >= $right} {
      continue
    }
    if {$x0 > $left} {
      lappend free [list $left $x0]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$right > $left} {
    lappend free [list $left $right]
  }
  # site grid
  set snapped {}
  foreach span $free {
    lassign $span x0 x1
    set origin [$box xMin]
    set x0 [expr {$origin + ($x0 - $origin + $step - 1) / $step * $step}]
    set x1 [expr {$origin + ($x1 - $origin) / $step * $step}]
    if {$x1 > $x0} {
      lappend snapped [list $x0 $x1]
    }
  }
  return $snapped
}

# the legal spot nearest a point for a run of the given width, within a window
proc nearest_spot {width x y window} {
  lassign $window wx0 wy0 wx1 wy1
  set best {}
  foreach row $::rows {
    set box [$row getBBox]
    if {[$box yMin] < $wy0 || [$box yMax] > $wy1} {
      continue
    }
    set step [[$row getSite] getWidth]
    foreach span [row_free $row $wx0 $wx1] {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {[$box xMin] + ($left - [$box xMin]) / $step * $step}]
      if {$left < $x0} {
        incr left $step
      }
      set cost [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $left]
      }
    }
  }
  return [lrange $best 1 2]
}

# place a run of instances side by side, fixed, and mark the row taken
proc place_run {insts row left} {
  set x $left
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  dict lappend ::taken [$row getName] [list $left $x]
}

proc run_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

proc input_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# revision pairs
# Each tie-low goes beside the read-multiplexer gates that it drives, with
# its tie-high against it in the same row.
set core [$block getCoreArea]
set core_window [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set record_lines {}
set pairs 0
foreach low [$block getInsts] {
  if {![string match $revision_tie_low [$low getName]]} {
    continue
  }
  set high [$block findInst [string map [list $revision_low_name $revision_high_name] [$low getName]]]
  if {$high eq "NULL"} {
    error "spares: no tie-high beside [$low getName]"
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$low findITerm L] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr loads
    }
  }
  if {$loads == 0} {
    error "spares: [$low getName] drives nothing"
  }
  set width [run_width [list [$low getMaster] [$high getMaster]]]
  lassign [nearest_spot $width [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $core_window] row left
  if {$row eq ""} {
    error "spares: no room for [$low getName]"
  }
  place_run [list $low $high] $row $left
  incr pairs
}
if {$pairs != $revision_bits} {
  error "spares: $pairs revision pairs found, $revision_bits expected"
}
puts "spares: $pairs revision pairs placed"

# lite_clk registers by tile
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set tile_width [expr {$core_width / $spare_columns}]
set tile_height [expr {$core_height / $spare_rows}]

proc tile_of {x y} {
  set core $::core
  set column [expr {min(($x - [$core xMin]) / $::tile_width, $::spare_columns - 1)}]
  set row [expr {min(($y - [$core yMin]) / $::tile_height, $::spare_rows - 1)}]
  return [format %02d_%02d $column $row]
}

set bypass [$block findInst [get_full_name [[lindex [get_property [get_clocks lite_clk] sources] 0] instance]]]
set lite_net [[$bypass findITerm Y] getNet]
set core_net [[$block findBTerm core_clk] getNet]
set lite_count [dict create]
foreach iterm [$lite_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst findITerm QN] ne "NULL"} {
    set box [$inst getBBox]
    dict incr lite_count [tile_of [$box xCenter] [$box yCenter]]
  }
}
set lite_tiles {}
foreach item [lrange [lsort -integer -decreasing -stride 2 -index 1 $lite_count] 0 [expr {2 * $spare_lite_tiles - 1}]] {
  lappend lite_tiles $item
}
set lite_tiles [dict keys $lite_tiles]

# spare groups
set group_masters {}
foreach {kind master} $spare_group {
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    error "spares: no master $master"
  }
  lappend group_masters $kind $found
}
set lite_master [$db findMaster [dict get $spare_group flop0]]

proc add_record {inst kind clock tile} {
  lappend ::record_lines [join [list [$inst getName] $kind [[$inst getMaster] getName] $clock $tile \
    [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] [$inst getOrient]] \t]
}

set groups 0
set skipped {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set tile_row 0} {$tile_row < $spare_rows} {incr tile_row} {
    set tile [format %02d_%02d $column $tile_row]
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $tile_row * $tile_height}]
    set window [list $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]]

    # open side of the tile: the centroid of its free row spans
    set free_length 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < [lindex $window 1] || [$box yMax] > [lindex $window 3]} {
        continue
      }
      foreach span [row_free $row [lindex $window 0] [lindex $window 2]] {
        lassign $span left right
        set length [expr {double($right - $left)}]
        set free_length [expr {$free_length + $length}]
        set sum_x [expr {$sum_x + $length * ($left + $right) / 2.0}]
        set sum_y [expr {$sum_y + $length * [$box yCenter]}]
      }
    }

    set kinds [dict keys $group_masters]
    set masters [dict values $group_masters]
    if {$tile in $lite_tiles} {
      for {set index 0} {$index < $spare_lite_per_tile} {incr index} {
        lappend kinds lite$index
        lappend masters $lite_master
      }
    }
    set width [run_width $masters]
    set spot {}
    if {$free_length >= $width} {
      set spot [nearest_spot $width [expr {round($sum_x / $free_length)}] [expr {round($sum_y / $free_length)}] $window]
    }
    if {![llength $spot]} {
      lappend skipped $tile
      continue
    }
    lassign $spot row left

    # the group, its tie-low first
    set insts {}
    foreach kind $kinds master $masters {
      lappend insts [odb::dbInst_create $block $master spare_${tile}_$kind]
    }
    set tie_net [odb::dbNet_create $block spare_${tile}_tie]
    [[lindex $insts [lsearch $kinds tie*]] findITerm L] connect $tie_net
    foreach inst $insts kind $kinds {
      if {[string match tie* $kind]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect [expr {[string match lite* $kind] ? $lite_net : $core_net}]
      } else {
        foreach iterm [input_pins $inst] {
          $iterm connect $tie_net
        }
      }
    }
    $tie_net setDoNotTouch 1
    foreach inst $insts {
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    place_run [lreverse $insts] $row $left
    foreach inst $insts kind $kinds {
      set clock -
      if {[$inst findITerm CLK] ne "NULL"} {
        set clock [expr {[string match lite* $kind] ? "lite_clk" : "core_clk"}]
      }
      add_record $inst [regsub {[0-9]+$} $kind {}] $clock $tile
    }
    incr groups
  }
}
puts "spares: $groups groups placed, tiles without room: [expr {[llength $skipped] ? $skipped : {none}}]"
puts "spares: lite_clk flops in tiles $lite_tiles"

set handle [open $::env(REPORTS)/spares.tsv w]
puts $handle [join {instance kind master clock tile x y orient} \t]
puts $handle [join $record_lines \n]
close $handle
save_stage spares
