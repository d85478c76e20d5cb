# The tree builder spends skew on timing unless a limit bounds it, and builds
# a latency set on a clock pin as skew instead of timing the pin as ideal.
lappend cts_options -max_skew $clock_skew_aim -latency_as_skew

# Without padding, ends that meet the hold margin get no hold cells.
if {!$hold_padding} {
  lappend hold_options -hold_missed_only
}
