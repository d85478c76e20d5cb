set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "meerane_bse"}]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
set vt_flavors {L R SL}
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro_masters {fakeram7_64x256 fakeram_256x128}

# floorplan
set site_name asap7sc7p5t
set start_utilization 0.52
set aspect_ratio 1.2
# outline frozen with the RTL
if {$design eq "meerane_bse"} {
  set frozen_rows 630
  set frozen_sites 3796
} elseif {$design eq "meerane_bse_p3"} {
  set frozen_rows 704
  set frozen_sites 4240
}
set core_margin 2.16
# pins where the released layouts put them (flow/pins.tcl)
if {$design in {meerane_bse meerane_bse_p3}} {
  set pin_table flow/pins/$design.txt
}
set macro_halo 2.16
set gate_strip 1.08
set channel_min 4.0
# A pair channel narrower than two halos and a row holds no rows, which the
# placer would leave empty next to the SRAM pins.
set channel_max 9.0
set channel_density 50
set tap_distance 25
set row_min_width 14.0

# power grid
set supply_pin_layer M9

# routing
set signal_layers M2-M7
set clock_layers M6-M7
set route_adjustment 0.25
set fill_cells [concat {*}[lmap flavour {R L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]

# placement
set place_density 0.60

# clock tree
set clock_wire_rc {1.25e-02 1.25e-01}
set clock_buffers [lmap size {4f 6f 8 10 12f 16f 24} {string cat BUFx$size _ASAP7_75t_L}]
set clock_skew_aim 50
set clock_insertion_limits {core_clk 350 lite_clk 420}
set clock_skew_limit 80
set sram_clock_lead 50
set input_clock_lead 40
set input_lead_ports {s_ant_*}
set lite_trunk_buffer BUFx4f_ASAP7_75t_L
set lite_trunk_step 15
set scan_bypass_buffer BUFx2_ASAP7_75t_L
set scan_bypass_buffers 4

# hold repair
# The derivative's repair mends only the ends under its margin, and the
# margin is wider to make up for the padding that the repair would otherwise
# add at ends that meet hold narrowly. Sign-off read its worst shift path
# 1.2 ps tighter than the layout's own timing, so the last repair on the
# routed design aims 2 ps further. The two-port block keeps the repair of
# its release.
if {$design eq "meerane_bse_p3"} {
  set hold_margin 8
  set eco_hold_margin 10
  set hold_padding 0
} else {
  set hold_margin 5
  set eco_hold_margin 5
  set hold_padding 1
}

# scan
set scan_chains 8
set scan_enable_fanout 32
set scan_band 5.4
