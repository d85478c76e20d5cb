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
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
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
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC_FILE)

# wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
# The platform prices clock wires at more than twice the resistance of M5,
# where the trunks run, so clock wires are estimated on M5.
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL*}

proc save_stage {stage} {
  write_db $::env(RESULTS)/$stage.odb
}
