source [file join $::env(FLOW_DIR) setup.tcl]

set block [ord::get_db_block]

proc fail {message} {
  error "metal eco: $message"
}

# change list
# Columns after the six that the stage reads are notes, and are passed by.
set changes_file $::env(ECO_CHANGES)
set columns {instance master pin start_net net tile}
set header {}
set rows {}
set handle [open $changes_file r]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {$header eq {}} {
    set header $fields
    if {[lrange $header 0 5] ne $columns} {
      fail "$changes_file has the header '$line', which does not begin with '[join $columns \t]'"
    }
    continue
  }
  if {[llength $fields] != [llength $header]} {
    fail "$changes_file: a row of [llength $fields] fields under a header of [llength $header]: $line"
  }
  lappend rows [lrange $fields 0 5]
}
close $handle
if {$rows eq {}} {
  fail "$changes_file holds no change"
}

# connections of the spares and revision pairs, and every cell as placed
proc spare_or_revision {name} {
  return [expr {[string first spare_ $name] == 0 || [string first .u_metal_rev. $name] >= 0}]
}

proc spare_pins {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![spare_or_revision $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins [list $name [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  return $pins
}

proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

set pins_before [spare_pins $block]
set cells_before [placed_cells $block]

# each row against the start
set listed [dict create]
set change_nets {}
foreach row $rows {
  lassign $row name master pin start_net net tile
  set key [list $name $pin]
  if {[dict exists $listed $key]} {
    fail "$name $pin is listed twice"
  }
  dict set listed $key $net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {$tile eq "-" ? [string first spare_ $name] == 0 : [string first spare_${tile}_ $name] != 0} {
    fail "$name does not belong to tile $tile"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  set present [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
  if {$present ne $start_net} {
    fail "$name $pin is on $present, not on $start_net"
  }
  if {$start_net eq $net} {
    fail "$name $pin stays on $net"
  }
  if {$net ne "-" && [$block findNet $net] eq "NULL" && [string first m1_ $net] != 0} {
    fail "$net is not in the start and is not named m1_*"
  }
  foreach value [list $start_net $net] {
    if {$value ne "-" && $value ni $change_nets} {
      lappend change_nets $value
    }
  }
}

# release
# Spares, tie nets and revision pairs are dont_touch in the start, and no pin
# of a dont_touch cell can be disconnected or connected, so exactly the listed
# cells and nets are released and marked again after the edit.
set released_cells {}
dict for {key net} $listed {
  set inst [$block findInst [lindex $key 0]]
  if {[$inst isDoNotTouch] && $inst ni $released_cells} {
    $inst setDoNotTouch 0
    lappend released_cells $inst
  }
}
set released_nets {}
foreach name $change_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released_nets $net
  }
}

# reconnect
# Every pin is cut before any is joined, so that two rows can swap nets.
set new_nets {}
foreach row $rows {
  lassign $row name master pin start_net net tile
  if {$start_net ne "-"} {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}
foreach row $rows {
  lassign $row name master pin start_net net tile
  if {$net eq "-"} {
    continue
  }
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $net]
    lappend new_nets $target
  }
  [[$block findInst $name] findITerm $pin] connect $target
}

foreach inst $released_cells {
  $inst setDoNotTouch 1
}
foreach net [concat $released_nets $new_nets] {
  $net setDoNotTouch 1
}

# no other spare or revision pin moved, and no cell changed
set pins_after [spare_pins $block]
set moved {}
foreach key [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  set before [expr {[dict exists $pins_before $key] ? [dict get $pins_before $key] : "(none)"}]
  set after [expr {[dict exists $pins_after $key] ? [dict get $pins_after $key] : "(none)"}]
  set expected [expr {[dict exists $listed $key] ? [dict get $listed $key] : $before}]
  if {$after ne $expected} {
    lappend moved "[join $key " "]: $before -> $after, expected $expected"
  }
}
if {$moved ne {}} {
  fail "[llength $moved] spare or revision pins differ from the change list, such as [lindex $moved 0]"
}
set cells_after [placed_cells $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  fail "[dict size $cells_before] cells before the edit, [dict size $cells_after] after"
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    fail "cell $name is gone"
  }
  if {[dict get $cells_after $name] ne $place} {
    fail "cell $name changed from $place to [dict get $cells_after $name]"
  }
}

# old wiring of the change's nets
# A net that the change leaves with no pin at all is removed.
set layers [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set top_removed -1
set unwired 0
set emptied {}
foreach name $change_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set layer [[[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      set top_removed [expr {max($top_removed, [lsearch -exact $layers $layer])}]
    }
    odb::dbWire_destroy $wire
    incr unwired
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $name
    odb::dbNet_destroy $net
  }
}

# outputs
write_def $::env(RESULTS)/metal_eco.def
set handle [open $::env(RESULTS)/metal_eco.nets w]
puts $handle [join [lmap name $change_nets {expr {$name in $emptied ? [continue] : $name}}] \n]
close $handle
set handle [open $::env(RESULTS)/metal_eco.dont_touch w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle "instance\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net\t[$net getName]"
  }
}
close $handle

set top_layer [expr {$top_removed < 0 ? "none" : [lindex $layers $top_removed]}]
puts "metal eco: [llength $rows] pins reconnected, [llength $change_nets] nets changed ([llength $new_nets] new,\
  [llength $emptied] emptied and removed), $unwired wired nets unrouted up to $top_layer,\
  [llength $released_cells] cells and [llength $released_nets] nets released and marked again"
