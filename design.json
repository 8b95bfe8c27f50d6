{
  "top": "grebe",
  "files": [
    "rtl/grebe_clock_gate.sv",
    "rtl/grebe_sync.sv",
    "rtl/grebe_mul255.sv",
    "rtl/grebe_recip_table.sv",
    "rtl/grebe_sqrt_table.sv",
    "rtl/grebe_sram.sv",
    "rtl/grebe_nonsep.sv",
    "rtl/grebe_lane.sv",
    "rtl/grebe_front.sv",
    "rtl/grebe_stack.sv",
    "rtl/grebe_flatten.sv",
    "rtl/grebe_regs.sv",
    "rtl/grebe_ring.sv",
    "rtl/grebe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "grebe_tb",
    "files": ["tb/grebe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes +seed=1",
      "+test=groups +seed=2",
      "+test=hazards +seed=3",
      "+test=errors +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring +seed=6",
      "+test=random_1 +seed=7",
      "+test=random_2 +seed=8",
      "+test=stop_on_error +seed=9",
      "+test=error_stopped +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/grebe_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/grebe_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
