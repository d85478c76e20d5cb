# revision pairs
# Each tie-high drives nothing and would be removed. The cells and the
# tie-low nets are kept as written, so each bit reaches the read multiplexer
# on a net of its own name, with no buffer.
set revision_cells [get_cells -hierarchical *.u_metal_rev.u_tie_*]
set revision_nets [get_nets -hierarchical *.u_metal_rev.revision_bit]
if {[llength $revision_cells] != 8 || [llength $revision_nets] != 4} {
  error "revision pairs: [llength $revision_cells] tie cells and [llength $revision_nets] nets, 8 and 4 expected"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets
