source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# corners
# The SRAMs have only a typical view, so the same file serves both corners.
# A session may load one corner alone (CORNERS).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach {corner tag} {ss SS ff FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach vt $vt_flavors {
    foreach {group date} $cell_groups {
      set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
      read_liberty -corner $corner [lindex $lib 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} elseif {[info exists ::env(LOAD_DEF)]} {
  read_def $::env(LOAD_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
# Clock wires are priced as extraction prices the routed tree. Priced as M5,
# the estimate of one routed tree lay 55 ps above its extracted insertion,
# and the tree builder buffered against that.
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

# constraints
# Stages behind the clock tree set clock_tree_built first. The port budgets
# then count from the mean clock arrival at the registers, which needs wire
# parasitics before the constraints are read.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL*}

# Options and commands that belong to one layout tool come from its hook for
# the stage, if the tool has one.
proc hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
  }
}

# worst and total negative slack, each corner's worst slack by path group,
# and the worst paths
proc report_stage_timing {file} {
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  foreach corner $::corners {
    foreach side {max min} {
      set handle [open $file a]
      puts $handle "\n$corner [expr {$side eq "max" ? "setup" : "hold"}]"
      close $handle
      report_checks -path_delay $side -scenes $corner -format slack_only >> $file
    }
  }
  foreach corner $::corners {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock >> $file
    }
  }
}

# hold-repair cells, which the repair names hold*, one line each with its
# master, and the count last, so that a cut-off list can be told
proc write_hold_cells {file} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend cells [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  set handle [open $file w]
  puts $handle "instance\tmaster"
  foreach cell [lsort -index 0 $cells] {
    puts $handle [join $cell \t]
  }
  puts $handle "# [llength $cells] cells"
  close $handle
}

proc save_stage {stage} {
  write_db $::env(RESULTS)/$stage.odb
  write_hold_cells $::env(REPORTS)/$stage.hold_cells
}
