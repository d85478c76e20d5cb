source [file join [file dirname [info script]] .. flow setup.tcl]

# physical cells have no logic view
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG)
