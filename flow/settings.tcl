set design meerane_bse
set platform $::env(PLATFORM_DIR)
set threads 8

# libraries
set vt_flavors {L R SL}
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro_masters {fakeram7_64x256 fakeram_256x128}

# floorplan
set site_name asap7sc7p5t
set start_utilization 0.52
set aspect_ratio 1.2
set core_margin 2.16
set macro_halo 2.16
set channel_min 4.0
set channel_max 10.0
set channel_density 50
set tap_distance 25
set row_min_width 14.0

# power grid
set supply_pin_layer M9

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.60

# scan
set scan_chains 8
set scan_enable_fanout 32
set scan_band 5.4
