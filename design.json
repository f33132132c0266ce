{
  "top": "uop_merge",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0714, "target_ns": 1.0714},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "uop_merge_tb",
    "files": ["tb/merge_model.sv", "tb/decode_cluster.sv", "tb/rename_model.sv", "tb/uop_merge_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=patterns", "+test=pairs +seed=10", "+test=steering +seed=2",
                 "+test=latency +seed=3", "+test=flush_storm +seed=4", "+test=flush_timing +seed=5",
                 "+test=reset_traffic +seed=6", "+test=reset_handshake +seed=7", "+test=ring +seed=8", "+test=credits +seed=9"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/merge_model.sv",
  "macros": ["fakeregfile_64x64", "uop_queue"],
  "platform": "asap7",
  "flow": {"config": "flow/uop_merge/config.mk", "sdc": ["constraints/uop_merge.func.sdc"]},
  "goal": {"figure": "bench_uops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
