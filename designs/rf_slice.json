{
  "top": "rf_slice",
  "files": [
    "rtl/cavern_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cavern_tb",
    "files": ["rtl/top/*.sv", "tb/cavern_ref.sv", "tb/cavern_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=stalls +seed=4",
      "+test=multi_read +seed=5",
      "+test=wb_collision +seed=6",
      "+test=ring_regs +seed=7",
      "+test=head_of_line +seed=8",
      "+test=reuse +seed=9",
      "+test=force_single +seed=10",
      "+test=latch_rules +seed=11",
      "+test=latch_stall +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cavern_ref.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/levels/rf_slice.tcl", "sdc": ["constraints/rf_slice.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
