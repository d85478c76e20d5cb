# spare flops untouchable, except while scan stitching or the clock tree
# connects them
# Nothing may connect a pin of an untouchable cell, so the flops are released
# for those two steps alone. The gates and tie cells stay untouchable.
proc spare_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_flops_hold {} {
  set flops [spare_flops]
  foreach inst $flops {
    $inst setDoNotTouch 1
  }
  puts "spares: [llength $flops] spare flops untouchable"
}

proc spare_flops_release {} {
  set flops [spare_flops]
  foreach inst $flops {
    $inst setDoNotTouch 0
  }
  puts "spares: [llength $flops] spare flops released for connection"
}
