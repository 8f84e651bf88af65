{
  "top": "sbe",
  "files": [
    "rtl/sbe_pkg.sv",
    "rtl/sbe_clock_gate.sv",
    "rtl/sbe_sync.sv",
    "rtl/sbe_reset_sync.sv",
    "rtl/sbe_ingress.sv",
    "rtl/sbe_region_table.sv",
    "rtl/sbe_tracker.sv",
    "rtl/sbe_linebuf_ram.sv",
    "rtl/sbe_linebuf.sv",
    "rtl/sbe_snoop_unit.sv",
    "rtl/sbe_mem_writer.sv",
    "rtl/sbe_ahb_slave.sv",
    "rtl/sbe_reg_bridge.sv",
    "rtl/sbe_regs.sv",
    "rtl/sbe_counters.sv",
    "rtl/sbe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "sbe_tb",
    "files": [
      "tb/sbe_bench_pkg.sv",
      "tb/sbe_tb_host.sv",
      "tb/sbe_tb_pool.sv",
      "tb/sbe_tb_read_path.sv",
      "tb/sbe_tb_scoreboard.sv",
      "tb/sbe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/model_case.hex", "tests/cases/model_case_expect.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=read",
      "+test=picker",
      "+test=order",
      "+test=regs",
      "+test=core_reset",
      "+test=reset_sync",
      "+test=mgmt_reset",
      "+test=model_case",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sbe_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/sbe_func.sdc"]
  },
  "goal": {"figure": "bench_lines_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
