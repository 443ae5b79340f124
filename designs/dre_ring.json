{
  "top": "dre_ring",
  "files": ["rtl/lib/*.sv", "rtl/ring/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "manta_dre_tb",
    "files": ["rtl/bank/*.sv", "rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_ring",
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
    {"name": "fakeregfile_64x64", "model": "macros/models/fakeregfile_64x64.sv"},
    {"name": "fakeregfile_128x64", "model": "macros/models/fakeregfile_128x64.sv"},
    {"name": "fakeram_32x46", "model": "macros/models/fakeram_32x46.sv"},
    {"name": "fakeram7_64x256", "model": "macros/models/fakeram7_64x256.sv"},
    {"name": "fakeram7_128x64", "model": "macros/models/fakeram7_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/dre_ring/config.mk", "sdc": ["constraints/dre_ring.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
