{
  "top": "meerane_bse_p3",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "meerane_bse_tb",
    "files": ["tb/bse_model_pkg.sv", "tb/meerane_bse_tb.sv"],
    "inc": [],
    "defines": {"BSE_TOP": "meerane_bse_p3", "BSE_PORTS": 3},
    "data": [],
    "seconds": null,
    "plusargs": ["+test=workload", "+test=gaps", "+test=subbands", "+test=early_tlast", "+test=config", "+test=tracking", "+test=saturation", "+test=overflow", "+test=resets", "+test=reset_phases"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bse_model_pkg.sv",
  "macros": [
    {"name": "fakeram7_64x256", "model": "rtl/models/fakeram7_64x256.sv"},
    {"name": "fakeram_256x128", "model": "rtl/models/fakeram_256x128.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/meerane_bse_p3.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, Physical channels and modulation, clauses 5.2.1 and 6.4.1.1",
      "A Low-energy Hybrid Radix-4/-8 Multiplier for Portable Multimedia Applications, section II"
    ]
  }
}
