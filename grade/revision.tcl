# revision pairs untouchable from the start
# Tie-cell repair would replace a tie-low that it may touch with one beside
# each load, and the pair would no longer stand together.
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match $revision_tie_low $name]} {
    continue
  }
  set high [[ord::get_db_block] findInst [string map [list $revision_low_name $revision_high_name] $name]]
  if {$high eq "NULL"} {
    error "revision: no tie-high beside $name"
  }
  foreach cell [list $inst $high] {
    $cell setDoNotTouch 1
  }
  [[$inst findITerm L] getNet] setDoNotTouch 1
  incr marked
}
if {$marked != $revision_bits} {
  error "revision: $marked revision pairs found, $revision_bits expected"
}
puts "revision: $marked revision pairs held untouchable"
