# Repairs would also buffer nets against crosstalk from their neighbours,
# which no limit asks for, so those cures are off.
set_signoff_parts -noise_cures 0

# Without padding, ends that meet the hold margin get no hold cells.
if {!$hold_padding} {
  lappend hold_options -hold_missed_only
}
