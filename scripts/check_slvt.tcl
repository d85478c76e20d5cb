#!/usr/bin/env tclsh
# usage: check_slvt.tcl DEF

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set def_file [lindex $argv 0]
set limit_pct 28.0

set failures 0
proc result {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# cell classes and flavours from the LEF views
set classes [dict create]
set flavors [dict create]
set lef_files {}
foreach vt $vt_flavors {
  lappend lef_files [list $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef $vt]
}
foreach macro $macro_masters {
  lappend lef_files [list $platform/lef/$macro.lef ""]
}
foreach item $lef_files {
  lassign $item path vt
  set handle [open $path]
  set master ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      dict set flavors $master $vt
    } elseif {$master ne "" && [regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class]} {
      dict set classes $master $class
      set master ""
    }
  }
  close $handle
}

# Fill and decap cells are CORE SPACER in this kit and taps CORE WELLTAP.
# Tie cells count as standard cells.
proc kind_of {class} {
  switch -- $class {
    "CORE" - "CORE TIEHIGH" - "CORE TIELOW" {return cell}
    "CORE SPACER" {return filler}
    "CORE WELLTAP" {return tap}
    "BLOCK" {return macro}
  }
  return ""
}

# components
set handle [open $def_file]
set text [read $handle]
close $handle
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < $start || ![regexp {^\s*COMPONENTS\s+(\d+)\s*;} [string range $text $start $end] header declared]} {
  puts "FAIL no COMPONENTS section in $def_file"
  exit 1
}
set body [string range $text [expr {$start + [string length $header] + 1}] $end]

set counts [dict create cell 0 filler 0 tap 0 macro 0]
set by_flavor [dict create]
set unknown {}
set components 0
foreach statement [split $body \;] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  if {![regexp {^-\s+\S+\s+(\S+)} $statement -> master]} {
    lappend unknown "\[[string range $statement 0 40]\]"
    continue
  }
  incr components
  set kind [expr {[dict exists $classes $master] ? [kind_of [dict get $classes $master]] : ""}]
  if {$kind eq ""} {
    lappend unknown $master
    continue
  }
  dict incr counts $kind
  if {$kind eq "cell"} {
    dict incr by_flavor [dict get $flavors $master]
  }
}

set cells [dict get $counts cell]
result [expr {$components == $declared && [llength $unknown] == 0 && $cells > 0}] \
  [format "%s read: %d of %d components, %d standard cells counted, left out %d taps, %d fill and decap cells\
    and %d macros, %d not understood%s" $def_file $components $declared $cells [dict get $counts tap] \
    [dict get $counts filler] [dict get $counts macro] [llength $unknown] \
    [expr {[llength $unknown] ? ": [lrange [lsort -unique $unknown] 0 4]" : ""}]]

set mix {}
foreach vt $vt_flavors {
  set count [expr {[dict exists $by_flavor $vt] ? [dict get $by_flavor $vt] : 0}]
  lappend mix "$vt $count"
}
set slvt [expr {[dict exists $by_flavor SL] ? [dict get $by_flavor SL] : 0}]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result [expr {$cells > 0 && $share <= $limit_pct}] \
  [format "SLVT share %.2f%% of standard cells (%s), limit %.0f%%" $share [join $mix ", "] $limit_pct]

exit [expr {$failures ? 1 : 0}]
