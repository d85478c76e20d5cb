#!/usr/bin/env tclsh
# usage: check_outline.tcl DEF

set def_file [lindex $argv 0]
set handle [open $def_file]
set text [read $handle]
close $handle

# DEF gives a rectangle by two corners and a rectilinear outline by its vertices
if {![regexp {\nDIEAREA\s+([^;]*);} $text -> points]} {
  puts "FAIL no DIEAREA in $def_file"
  exit 1
}
set corners [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points]
set vertices {}
foreach {-> x y} $corners {
  lappend vertices [list $x $y]
}

set rectangle 0
if {[llength $vertices] == 2} {
  lassign $vertices first second
  set rectangle [expr {[lindex $first 0] != [lindex $second 0] && [lindex $first 1] != [lindex $second 1]}]
} elseif {[llength $vertices] == 4} {
  set xs [lsort -unique -integer [lmap vertex $vertices {lindex $vertex 0}]]
  set ys [lsort -unique -integer [lmap vertex $vertices {lindex $vertex 1}]]
  set rectangle [expr {[llength $xs] == 2 && [llength $ys] == 2 && [llength [lsort -unique $vertices]] == 4}]
}

set shown [join [lmap vertex $vertices {format "(%s %s)" {*}$vertex}] " "]
if {$rectangle} {
  puts "PASS outline of $def_file is a rectangle $shown"
  exit 0
}
puts "FAIL outline of $def_file is not a rectangle: [llength $vertices] vertices $shown"
exit 1
