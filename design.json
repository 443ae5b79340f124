{
  "top": "manta_dre",
  "files": ["rtl/lib/*.sv", "rtl/bank/*.sv", "rtl/ring/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "manta_dre_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=single_ring",
      "+test=many_rings",
      "+test=snoop_burst",
      "+test=line_burst",
      "+test=out_of_order",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=registers +verilator+rand+reset+2",
      "+test=ecc",
      "+test=races"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dre_model.py",
  "macros": [
    {"name": "fakeram7_64x256", "model": "macros/models/fakeram7_64x256.sv"},
    {"name": "fakeram7_128x64", "model": "macros/models/fakeram7_128x64.sv"},
    {"name": "fakeram_32x46", "model": "macros/models/fakeram_32x46.sv"},
    {"name": "fakeregfile_64x64", "model": "macros/models/fakeregfile_64x64.sv"},
    {"name": "fakeregfile_128x64", "model": "macros/models/fakeregfile_128x64.sv"},
    {"name": "dre_bank", "model": null},
    {"name": "dre_ring", "model": null}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/manta_dre/config.mk", "sdc": ["constraints/manta_dre.sdc"]},
  "goal": {"figure": "bench_desc_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
