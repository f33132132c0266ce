{
  "top": "uop_queue",
  "files": ["rtl/uop_queue.sv", "rtl/queue_write.sv", "rtl/queue_tags.sv", "rtl/queue_push.sv",
            "rtl/queue_read.sv", "rtl/queue_credit.sv", "rtl/bank_ram.sv", "rtl/clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0714, "target_ns": 1.0714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "uop_merge_tb",
    "files": ["rtl/uop_merge.sv", "rtl/scheduler.sv", "rtl/order_table.sv", "rtl/grant_register.sv",
              "rtl/merge.sv", "rtl/merge_column.sv", "rtl/flush_input.sv", "rtl/rename_credit.sv", "rtl/cluster_control.sv",
              "rtl/ring_register.sv", "rtl/ring_handshake.sv", "rtl/reset_control.sv", "rtl/synchronizer.sv",
              "tb/*.sv"],
    "instance": "dut.g_part[0].u_queue",
    "plusargs": ["+test=workload", "+test=patterns", "+test=pairs +seed=10", "+test=steering +seed=2",
                 "+test=latency +seed=3", "+test=flush_storm +seed=4", "+test=flush_timing +seed=5",
                 "+test=reset_traffic +seed=6", "+test=reset_handshake +seed=7", "+test=ring +seed=8", "+test=credits +seed=9"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/merge_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/uop_queue/config.mk", "sdc": ["constraints/uop_queue.func.sdc"]},
  "goal": {"figure": "bench_uops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
