# the revision's cells and the wiring of its nets, in the part of the final
# layout that holds them: every other standard cell and wire is taken out in
# this session, which saves nothing
source [file join $::env(FLOW_DIR) settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# cells and nets of the change list
set cells [dict create]
set nets [dict create]
set handle [open $::env(ECO_CHANGES)]
set header {}
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$header eq {}} {
    set header $line
    continue
  }
  lassign [split $line \t] instance master pin start_net net
  dict set cells $instance 1
  foreach name [list $start_net $net] {
    if {$name ne "-"} {
      dict set nets $name 1
    }
  }
}
close $handle

set block [ord::get_db_block]
set kept 0
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $cells [$inst getName]]} {
    incr kept
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  } else {
    odb::dbInst_destroy $inst
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $nets [$net getName]]} {
    incr wired
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$kept != [dict size $cells]} {
  error "revision picture: [dict size $cells] cells in the change list, $kept found"
}

# the cells' bounding box with 10 um around it
set units [$block getDbUnitsPerMicron]
set margin [expr {10 * $units}]
set area [list [expr {($x1 - $margin) / double($units)}] [expr {($y1 - $margin) / double($units)}] \
  [expr {($x2 + $margin) / double($units)}] [expr {($y2 + $margin) / double($units)}]]
puts "revision picture: $kept cells and $wired wired nets of the change, area $area um"
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
