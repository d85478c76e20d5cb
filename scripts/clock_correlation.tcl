# Compares the clock insertion that the layout flow estimates from placement
# with the one from extracted parasitics, on the same routed tree. The tree
# is built against the estimate, so the two must agree.
#
#   tclsh scripts/clock_correlation.tcl ESTIMATE_LOG EXTRACTED_LOG TOLERANCE_PS
#
# Each log is a clock report; the mean and the maximum of every clock and
# corner in the extracted one must lie within the tolerance of the estimate.

lassign $argv estimate_log extracted_log tolerance
if {$tolerance eq "" || ![string is double -strict $tolerance]} {
  puts "Error: usage: clock_correlation.tcl ESTIMATE_LOG EXTRACTED_LOG TOLERANCE_PS"
  exit 1
}

# {clock corner} -> {mean max}
proc read_report {path} {
  if {![file readable $path]} {
    puts "Error: cannot read $path"
    exit 1
  }
  set handle [open $path]
  set found [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(core_clk|lite_clk)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> clock corner count low mean high skew]} {
      if {![string is double -strict $mean] || ![string is double -strict $high]} {
        puts "Error: cannot read '$line' in $path"
        exit 1
      }
      dict set found [list $clock $corner] [list $mean $high]
    }
  }
  close $handle
  if {![dict size $found]} {
    puts "Error: $path holds no clock line"
    exit 1
  }
  return $found
}

set estimate [read_report $estimate_log]
set extracted [read_report $extracted_log]

set failures 0
puts [format "%-10s %-6s %9s %9s %9s %9s  %s" clock corner "est mean" "ext mean" "est max" "ext max" verdict]
dict for {key figures} $extracted {
  if {![dict exists $estimate $key]} {
    puts "FAIL [join $key { }]: no estimate"
    incr failures
    continue
  }
  lassign $figures mean high
  lassign [dict get $estimate $key] estimated_mean estimated_high
  set ok [expr {abs($mean - $estimated_mean) <= $tolerance && abs($high - $estimated_high) <= $tolerance}]
  puts [format "%-10s %-6s %9.1f %9.1f %9.1f %9.1f  %s" {*}$key $estimated_mean $mean $estimated_high $high \
    [expr {$ok ? "PASS" : "FAIL (over $tolerance ps apart)"}]]
  if {!$ok} {
    incr failures
  }
}
puts "[expr {$failures ? "FAILED" : "PASSED"}] clock estimate correlation ($failures failed)"
exit [expr {$failures ? 1 : 0}]
