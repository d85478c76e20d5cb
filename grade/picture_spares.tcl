# the spare groups and revision pairs among the SRAMs of the final layout:
# the other standard cells and the wires are taken out in this session,
# which saves nothing
source [file join $::env(FLOW_DIR) settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match spare_* $name] || [string match $revision_tie_low $name]
      || [string match [string map [list $revision_low_name $revision_high_name] $revision_tie_low] $name]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare picture: $kept spare cells and revision cells"
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
