proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan: no scan flop for $master"
    }

    # odb refuses swapMaster between cells with different pin sets, so the
    # scan flop is created beside the old one and takes over its name and nets
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc add_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# order points {x y item} along a serpentine of bands, so that neighbours in
# the chain stay neighbours on the die
proc serpentine_points {points band upward} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {int($y) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $across $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc serpentine {flops band upward} {
  return [serpentine_points [lmap inst $flops {list {*}[center_of $inst] $inst}] $band $upward]
}

proc stitch_scan_chains {chain_count fanout band_height} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_height * $dbu)}]
  set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
  set port_master [$db findMaster BUFx2_ASAP7_75t_R]

  # slices of equal count from west to east
  set keyed {}
  foreach inst [scan_flops] {
    lappend keyed [list [lindex [center_of $inst] 0] $inst]
  }
  set flops {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend flops [lindex $item 1]
  }
  set total [llength $flops]
  set scan_enable [port_net $block scan_en]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set slice [lrange $flops $first $last]

    # north on the west half, back south on the east half
    set middle [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 [expr {$middle - 1}]] $band 1] \
                      [serpentine [lrange $slice $middle end] $band 0]]

    # The divider, clocked from the root, never takes an end of a chain,
    # where it would be a port register far from the mean clock arrival.
    foreach {end next} {0 1 end end-1} {
      set outer [lindex $order $end]
      set inner [lindex $order $next]
      set qn [[$outer findITerm QN] getNet]
      if {$qn ne "NULL" && [$qn isDoNotTouch]} {
        set order [lreplace [lreplace $order $end $end $inner] $next $next $outer]
      }
    }

    set previous [port_net $block scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_q]
        [$inst findITerm QN] connect $previous
      }

      # The divider output is held untouched, so the chain leaves it through
      # a buffer of its own, behind which hold repair can pad the shift path.
      if {[$previous isDoNotTouch]} {
        set tapped [odb::dbNet_create $block [$inst getName]_scan_q]
        lassign [center_of $inst] x y
        $previous setDoNotTouch 0
        add_buffer $block $port_master [$inst getName]_scan_buffer $x $y $previous $tapped
        $previous setDoNotTouch 1
        set previous $tapped
      }
    }

    # the port keeps a buffer of its own, taken over from synthesis if it has one
    set out_net [port_net $block scan_out\[$chain\]]
    set buffer NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set buffer $driver
        } else {
          $iterm disconnect
        }
      }
    }
    set last_flop [lindex $order end]
    if {$buffer eq "NULL"} {
      lassign [center_of $last_flop] x y
      add_buffer $block $port_master scan_out_buffer_$chain $x $y $previous $out_net
    } else {
      set input [$buffer findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $previous
      remove_dead_constant $old_net
    }

    # scan enable tree, one leaf buffer per run of the chain
    set trunk_net [odb::dbNet_create $block scan_en_chain_$chain]
    set leaves {}
    for {set start 0} {$start < [llength $order]} {incr start $fanout} {
      set group [lrange $order $start [expr {$start + $fanout - 1}]]
      set leaf_net [odb::dbNet_create $block scan_en_leaf_${chain}_$start]
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        [$inst findITerm SE] connect $leaf_net
        lassign [center_of $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      lappend leaves [list $x $y]
      add_buffer $block $leaf_master scan_en_leaf_buffer_${chain}_$start $x $y $trunk_net $leaf_net
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      incr sum_x [lindex $leaf 0]
      incr sum_y [lindex $leaf 1]
    }
    add_buffer $block $trunk_master scan_en_chain_buffer_$chain \
      [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}] $scan_enable $trunk_net
    puts "scan: chain $chain has [llength $order] flops and [llength $leaves] enable buffers"
  }
}

proc remove_dead_constant {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# chain order by clock leaf
# Built from placement alone, half of the shift pairs had their two flops on
# different leaves of the clock tree, and hold repair padded them at FF. Once
# the tree is built each chain keeps its flops, but runs through them one
# leaf group at a time, so that only the step from one group to the next
# crosses leaves. The groups follow the same serpentine as before.

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# the flop or port that feeds a scan input, through repeaters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "scan: no driver on [$net getName]"
      }
      return [[lindex $bterms 0] getName]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] drives the scan path into [[$iterm getInst] getName]"
    }
    set net [$input getNet]
  }
}

# the net that carries a flop's state to the next flop of its chain
proc chain_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {![$net isDoNotTouch]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *_scan_buffer [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "scan: [$inst getName] has no scan buffer"
}

# the repeater input that takes a chain's last flop to its scan_out port
proc chain_tail {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue]} {
      set next [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach bterm [$next getBTerms] {
        if {[$bterm getName] eq $port} {
          return $iterm
        }
      }
      foreach load [$next getITerms] {
        set repeater [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$repeater getMaster] getName]]} {
          lappend queue [[$repeater findITerm Y] getNet]
        }
      }
    }
  }
  error "scan: no path from [$net getName] to $port"
}

# repeaters left without loads once their scan input has moved
proc remove_idle_repeaters {candidates} {
  set removed 0
  while {[llength $candidates]} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$driver getMaster] getName]] && ![$input isDoNotTouch]} {
        lappend candidates $driver
      }
    }
  }
  return $removed
}

proc order_chains_by_leaf {chain_count band_height} {
  set block [ord::get_db_block]
  set band [expr {int($band_height * [$block getDbUnitsPerMicron])}]

  # chains as stitched
  set next [dict create]
  foreach inst [scan_flops] {
    set source [scan_source [$inst findITerm SI]]
    if {[dict exists $next $source]} {
      error "scan: [dict get $next $source] and [$inst getName] follow one source"
    }
    dict set next $source $inst
  }

  set crossings_before 0
  set crossings_after 0
  set idle {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    set item scan_in\[$chain\]
    while {[dict exists $next $item]} {
      set item [dict get $next $item]
      lappend order $item
    }
    if {[llength $order] == 0} {
      error "scan: chain $chain has no flops"
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[clock_leaf [lindex $order $index]] ne [clock_leaf [lindex $order $index-1]]} {
        incr crossings_before
      }
    }
    set tail [chain_tail [chain_output [lindex $order end]] scan_out\[$chain\]]

    # leaf groups, split into halves by their middle
    set groups [dict create]
    foreach inst $order {
      dict lappend groups [clock_leaf $inst] $inst
    }
    set points {}
    dict for {leaf members} $groups {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [center_of $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
    }
    set west {}
    set east {}
    set count 0
    foreach point [lsort -integer -index 0 $points] {
      if {$count < [llength $order] / 2} {
        lappend west $point
      } else {
        lappend east $point
      }
      incr count [llength [dict get $groups [lindex $point 2]]]
    }

    # north on the west half, back south on the east half
    set ordered {}
    foreach {half upward} [list $west 1 $east 0] {
      foreach leaf [serpentine_points $half $band $upward] {
        lappend ordered {*}[serpentine [dict get $groups $leaf] $band $upward]
      }
    }

    # the divider never takes an end of a chain
    foreach {end inner} {0 1 end end-1} {
      set outer [lindex $ordered $end]
      if {[[[$outer findITerm QN] getNet] isDoNotTouch]} {
        set ordered [lreplace [lreplace $ordered $end $end [lindex $ordered $inner]] $inner $inner $outer]
      }
    }

    # stitch
    set previous [scan_in_net $order]
    foreach inst $ordered {
      set input [$inst findITerm SI]
      set old [$input getNet]
      if {$old ne $previous} {
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend idle [$iterm getInst]
          }
        }
        $input disconnect
        $input connect $previous
      }
      set previous [chain_output $inst]
    }
    $tail disconnect
    $tail connect $previous
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      if {[clock_leaf [lindex $ordered $index]] ne [clock_leaf [lindex $ordered $index-1]]} {
        incr crossings_after
      }
    }
    puts "scan: chain $chain has [llength $ordered] flops in [dict size $groups] leaf groups"
  }
  set removed [remove_idle_repeaters [lsort -unique $idle]]
  puts "scan: shift pairs across clock leaves $crossings_before before, $crossings_after after; $removed idle repeaters removed"
}

# the net that feeds a chain's first flop
proc scan_in_net {order} {
  return [[[lindex $order 0] findITerm SI] getNet]
}
