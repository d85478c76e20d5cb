{
  "top": "meerane_bse_1g2",
  "files": [
    "rtl/bse_accum.sv",
    "rtl/bse_axil.sv",
    "rtl/bse_booth_recode.sv",
    "rtl/bse_booth_smooth.sv",
    "rtl/bse_booth_square.sv",
    "rtl/bse_carry_save.sv",
    "rtl/bse_clkdiv.sv",
    "rtl/bse_clock_gate.sv",
    "rtl/bse_constant_multiplier.sv",
    "rtl/bse_crossbar.sv",
    "rtl/bse_despread.sv",
    "rtl/bse_est_out.sv",
    "rtl/bse_fft16.sv",
    "rtl/bse_ingress.sv",
    "rtl/bse_power_decode.sv",
    "rtl/bse_power_encode.sv",
    "rtl/bse_radix4_butterfly.sv",
    "rtl/bse_selector.sv",
    "rtl/bse_sram_256x128.sv",
    "rtl/bse_sram_64x256.sv",
    "rtl/bse_subband_update.sv",
    "rtl/meerane_bse.sv",
    "grade/rtl/bse_fft_twiddle.sv",
    "build/meerane_bse_1g2_m1/patched/grade/rtl/bse_metal_rev.sv",
    "grade/rtl/bse_pilot_gen.sv",
    "build/meerane_bse_1g2_m1/patched/grade/rtl/bse_regs.sv",
    "grade/rtl/meerane_bse_1g2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "meerane_bse_tb",
    "files": [
      "build/meerane_bse_1g2_m1/patched/tb/bse_model_pkg.sv",
      "build/meerane_bse_1g2_m1/patched/tb/meerane_bse_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BSE_TOP": "meerane_bse_1g2",
      "BSE_PORTS": 2
    },
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=subbands",
      "+test=early_tlast",
      "+test=config",
      "+test=tracking",
      "+test=saturation",
      "+test=overflow",
      "+test=resets",
      "+test=reset_phases",
      "+test=status_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/meerane_bse_1g2_m1/patched/tb/bse_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "rtl/models/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/meerane_bse_1g2.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, Physical channels and modulation, clauses 5.2.1 and 6.4.1.1",
      "A Low-energy Hybrid Radix-4/-8 Multiplier for Portable Multimedia Applications, section II"
    ]
  }
}