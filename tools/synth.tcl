lassign $argv netlist reports design threads
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir [file dirname $netlist] $reports

set_thread_count $threads

# libraries
# Slow corner, RVT and LVT. The standard cells come first because the first
# library sets the units (ps, fF).
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $cells/fakeram7_64x256.lib
read_liberty $cells/fakeram_256x128.lib

# barred cells
# Every flop must have a scan twin (SDFH), so DFFHQx4, the falling-edge and
# set-reset flops and the latches are barred. Scan flops come in at layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF*}

# sources
# The port count is a parameter of the top of each design, so none is set here.
read_rtl -top $design [lsort [glob $root/rtl/*.sv]]

# registers
# Registers keep the names and the polarity of the RTL, so that the netlist is
# proved register by register and every accumulator bit stays one flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $design
read_sdc -read_dir /opt/signoff $root/constraints/$design.func.sdc

synthesize -stages $reports/stages

write_netlist $netlist
write_register_record $reports/registers.tsv

# reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/timing.txt

# threshold voltage mix
set count [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr count $flavour
  }
}
set total 0
foreach number [dict values $count] {
  incr total $number
}
set summary [open $reports/flavours.txt w]
dict for {flavour number} $count {
  puts $summary [format "%-3s %7d %6.2f%%" $flavour $number [expr {100.0 * $number / max($total, 1)}]]
}
close $summary
