{
  "top": "ansd_top",
  "files": [
    "rtl/ansd_clock_gate.sv",
    "rtl/ansd_reset_sync.sv",
    "rtl/ansd_table_ram.sv",
    "rtl/ansd_counts_ram.sv",
    "rtl/ansd_refill_fifo.sv",
    "rtl/ansd_lane.sv",
    "rtl/ansd_table_builder.sv",
    "rtl/ansd_in_parser.sv",
    "rtl/ansd_out_packer.sv",
    "rtl/ansd_axil_regs.sv",
    "rtl/ansd_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "aresetn", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ansd_tb",
    "files": ["tb/ansd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=many +seed=3",
      "+test=headers +seed=4",
      "+test=lengths +seed=5",
      "+test=errors +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ansd_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sustained_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
