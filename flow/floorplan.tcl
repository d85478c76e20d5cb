source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# synthesis area
# The report gives the Liberty area of all cells. The SRAMs' Liberty area is
# smaller than their footprint, so it is taken off and the footprint counted
# instead. The standard cells are measured in the netlist as well, so that a
# report from another run is caught.
set handle [open $::env(SYNTH_AREA_REPORT)]
if {![regexp {area\s+([0-9.]+)} [read $handle] -> synthesis_area]} {
  error "floorplan: no area in $::env(SYNTH_AREA_REPORT)"
}
close $handle

set netlist_cell_area 0.0
set macro_area 0.0
set macro_liberty_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    set macro_liberty_area [expr {$macro_liberty_area + [get_property $lib_cell area]}]
  } else {
    set netlist_cell_area [expr {$netlist_cell_area + $area}]
  }
}
set cell_area [expr {$synthesis_area - $macro_liberty_area}]
if {abs($cell_area - $netlist_cell_area) > 0.001 * $cell_area} {
  error "floorplan: the netlist has $netlist_cell_area um2 of standard cells, the report $cell_area"
}

# outline
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The die, not the core, has the aspect ratio, so its height h solves
# (a h - 2 m) (h - 2 m) = core area for the margin m on every side.
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set a $aspect_ratio
set m $core_margin
set die_height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a - 1) * ($a - 1) + 4 * $a * $core_area)) / (2 * $a)}]
set rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
set sites [expr {int(round((($rows * $row_height + 2 * $m) * $a - 2 * $m) / $site_width))}]

# The outline is fixed at RTL freeze. A later synthesis is placed in it as
# long as it fits at the planned utilization, and one that needs a larger
# outline stops the run, since the frozen one must not move.
if {[info exists frozen_rows]} {
  if {$rows > $frozen_rows || $sites > $frozen_sites} {
    error "floorplan: synthesis needs $rows rows of $sites sites, more than the frozen outline of $frozen_rows of $frozen_sites"
  }
  set rows $frozen_rows
  set sites $frozen_sites
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "synthesis report        %10.1f um2" $synthesis_area]
puts $report [format "standard cells          %10.1f um2" $cell_area]
puts $report [format "macro area              %10.1f um2" $macro_area]
puts $report [format "core                    %7.2f x %.2f um (%d rows)" $core_width $core_height $rows]
puts $report [format "die                     %7.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "starting utilization    %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro sets
set channel_stores [macros_of fakeram7_64x256 *chan_store*]
set power_stores [macros_of fakeram7_64x256 *power_store*]
set output_banks [macros_of fakeram_256x128]
set other [expr {[llength [macros_of fakeram7_64x256]] - [llength $channel_stores] - [llength $power_stores]}]
if {$other != 0 || [llength $channel_stores] % 2 != 0 || [llength $power_stores] != 1} {
  error "floorplan: unexpected SRAM set: [llength $channel_stores] channel, [llength $power_stores] power, $other other"
}

# channel-store pairs, the low half of each port to the west
set pairs {}
foreach inst $channel_stores {
  regsub {chan_store_(lo|hi)} [$inst getName] {chan_store} key
  dict lappend pairs $key $inst
}
set pair_list {}
foreach key [lsort -dictionary [dict keys $pairs]] {
  lassign [dict get $pairs $key] west east
  if {[string match *chan_store_hi* [$west getName]]} {
    lassign [list $east $west] west east
  }
  lappend pair_list [list $west $east]
}

set store [lindex $power_stores 0]
set store_width [microns [[$store getMaster] getWidth]]
set store_height [microns [[$store getMaster] getHeight]]
set bank_width [microns [[[lindex $output_banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $output_banks 0] getMaster] getHeight]]

# The north row holds the pairs and, at its east end, the beam-power store.
# Pairs leave the east end of the row while it is too narrow for their pin
# channels, and go to a south row. Space beyond the widest channels is left at
# the west end of the row for the register file, if it is wide enough for
# rows with taps.
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

set row_pairs $pair_list
set south_pairs {}
while {1} {
  set shares [expr {2 * [llength $row_pairs] + 1}]
  set spare [expr {$core_width - (2 * [llength $row_pairs] + 1) * $store_width}]
  set share [expr {min($channel_max, $spare / $shares)}]
  if {$share >= $channel_min} {
    break
  }
  if {[llength $row_pairs] == 0} {
    error "floorplan: the stores do not fit the core"
  }
  set south_pairs [linsert $south_pairs 0 [lindex $row_pairs end]]
  set row_pairs [lrange $row_pairs 0 end-1]
}
set west_space [expr {$spare - $shares * $share}]
if {$west_space < $row_min_width + $macro_halo} {
  set share [expr {$spare / $shares}]
  set west_space 0.0
}
set pair_channel [expr {2 * $share}]
set store_channel $share

set top_y [snap_down [expr {$core_y1 - $store_height}] $core_y0 $row_height]
set x [snap_down [expr {$core_x0 + $west_space}] $core_x0 $site_width]
set channels {}
# The SRAMs' clock pins are at the top of their pin edge. The stores in the
# north row are mirrored in y, so each clock pin comes to the mouth of its
# channel and its clock gate can stand on the row just below it.
foreach pair $row_pairs {
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $top_y] -orientation R180
  set channel_x [expr {$x + $store_width}]
  lappend channels [list $channel_x $top_y [expr {$channel_x + $pair_channel}] $core_y1]
  set x [expr {$channel_x + $pair_channel}]
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $x $top_y] -orientation MX
  set x [expr {$x + $store_width}]
}

set store_x [expr {$core_x1 - $store_width}]
place_macro -macro_name [$store getName] -location [list $store_x $top_y] -orientation MX

# The south row stands on the core's south edge, centred, so that each
# channel opens into the middle of the logic. Its stores are not mirrored in
# y, which brings the clock pins to the mouths as well.
set pair_width [expr {2 * $store_width + $pair_channel}]
set south_width [expr {[llength $south_pairs] * $pair_width + ([llength $south_pairs] - 1) * $pair_channel}]
set x [snap_down [expr {$core_x0 + ($core_width - $south_width) / 2}] $core_x0 $site_width]
foreach pair $south_pairs {
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $core_y0] -orientation MY
  set channel_x [expr {$x + $store_width}]
  lappend channels [list $channel_x $core_y0 [expr {$channel_x + $pair_channel}] [expr {$core_y0 + $store_height}]]
  place_macro -macro_name [[lindex $pair 1] getName] -location [list [expr {$channel_x + $pair_channel}] $core_y0] -orientation R0
  set x [expr {$x + $pair_width + $pair_channel}]
}

# The output banks stand in the east column below the beam-power store, with
# a strip of rows between, where the clock gate of the store stands at its
# clock pin. The banks are mirrored in y, so that their clock pins come to the
# south end of their pin edge, over the rows below the column.
set column_gap [expr {2 * $macro_halo + $gate_strip}]
set bank_channel $channel_min
set bank_y [snap_down [expr {$top_y - $column_gap - $bank_height}] $core_y0 $row_height]
if {$bank_y - $core_y0 < $column_gap} {
  error "floorplan: the output banks leave no rows below the east column"
}
set x [expr {$core_x1 - $bank_width}]
foreach bank [lreverse $output_banks] {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation MX
  set x [expr {$x - $bank_channel - $bank_width}]
}

foreach inst [concat $channel_stores $power_stores $output_banks] {
  $inst setPlacementStatus FIRM
}
puts $report [format "west space              %10.2f um" $west_space]
puts $report [format "pair channel            %10.2f um" $pair_channel]
puts $report [format "power-store channel     %10.2f um" $store_channel]
puts $report "pairs in the north row   [llength $row_pairs]"
puts $report "pairs in the south row   [llength $south_pairs]"

# taps and rows
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# keep-outs
# Any rows in a pin channel are only half filled, to leave the wires from
# about a thousand pins room to escape. With the channel width capped, no
# channel of either block holds rows today. The blockages stop short of the
# tap columns, since fixed cells under a blockage fail the placement check.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set x0 [expr {$x0 + $macro_halo}]
  set x1 [expr {$x1 - $macro_halo}]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    if {$right > $x0 && $left < $x1 && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1} {
      lappend columns [list $left $right]
    }
  }
  set start $x0
  foreach column [lsort -real -index 0 [lsort -unique $columns]] {
    lassign $column left right
    if {$left - $start >= $site_width} {
      create_blockage -region [list $start $y0 $left $y1] -max_density $channel_density
    }
    set start [expr {max($start, $right)}]
  }
  if {$x1 - $start >= $site_width} {
    create_blockage -region [list $start $y0 $x1 $y1] -max_density $channel_density
  }
}

# pins
set die_width $die_x1
set die_height $die_y1
set half_height [expr {$die_height / 2}]
set corner_keep 5.0
set_io_pin_constraint -region left:* -pin_names [get_ports s_ant_*]
set_io_pin_constraint -region right:0-$half_height -pin_names [get_ports m_beam_*]
set_io_pin_constraint -region right:$half_height-$die_height -pin_names [get_ports m_est_*]
set_io_pin_constraint -region top:0-[expr {$die_width / 3}] -pin_names [get_ports s_axil_*]
set_io_pin_constraint -region bottom:[expr {4 * $corner_keep}]-$die_width -pin_names [get_ports {test_mode scan_en}]

# the clock enters at the southwest corner, where the chip's spine ends
place_pin -pin_name core_clk -layer M5 -location [list $corner_keep 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {2 * $corner_keep}] 0] -force_to_die_boundary

# each chain starts and ends under the slice of the die that it serves
set slice [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $slice}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [expr {$x - 1}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$x + 1}] 0] -force_to_die_boundary
}
# One layer a direction: the tracks of M4 and M6 (and of M5 and M7) start at
# offsets that no mirrored origin can meet together, so pins on both would
# leave some of them off the top's tracks in MX, MY or R180
# (scripts/check_pin_tracks.py).
if {[info exists pin_table]} {
  source [file join [file dirname [info script]] pins.tcl]
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner_keep
}

# tie cells
insert_tiecells TIELOx1_ASAP7_75t_R/L -prefix tie_
insert_tiecells TIEHIx1_ASAP7_75t_R/H -prefix tie_

write_def $::env(RESULTS)/floorplan.def

swap_scan_flops

# clock entry
# The divider and its bypass stand in the first row beside the core_clk pin,
# so that the divider can be clocked from the root of the tree. They are found
# from the source pin of the divided clock.
set bypass [$block findInst [get_full_name [[lindex [get_property [get_clocks lite_clk] sources] 0] instance]]]
set entry_cells [list $bypass]
foreach iterm [$bypass getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend entry_cells [$driver getInst]
    }
  }
}

set first_row [lindex [$block getRows] 0]
set row_box [$first_row getBBox]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend fixed_boxes [list [$box xMin] [$box xMax]]
    }
  }
}
set site_step [$site getWidth]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {[$row_box xMin] + ([$pin_box xCenter] - [$row_box xMin]) / $site_step * $site_step}]
foreach inst $entry_cells {
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $fixed_boxes] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x [expr {[$row_box xMin] + ($right - [$row_box xMin] + $site_step - 1) / $site_step * $site_step}]
    }
  }
  $inst setOrient [$first_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $x [expr {$x + $width}]]
  puts $report [format "clock entry             %s at %.3f um" [$inst getName] [microns $x]]
  set x [expr {$x + $width}]
}

# Repairs take the divider output for a data net and would buffer it inside
# the clock path, so it is left untouched.
foreach inst $entry_cells {
  if {[$inst findITerm CLK] ne "NULL"} {
    [[$inst findITerm QN] getNet] setDoNotTouch 1
  }
}

close $report
save_stage floorplan
