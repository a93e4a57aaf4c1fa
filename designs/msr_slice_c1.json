{
  "top": "msr_slice",
  "files": ["build/rev/c1/rtl/msr_pkg.sv", "build/rev/c1/rtl/msr_icg.sv", "build/rev/c1/rtl/msr_sram_128x64.sv",
            "build/rev/c1/rtl/msr_xbar.sv", "build/rev/c1/rtl/msr_lane.sv", "build/rev/c1/rtl/msr_pack.sv",
            "build/rev/c1/rtl/msr_lbw.sv", "build/rev/c1/rtl/msr_sched.sv", "build/rev/c1/rtl/msr_seq.sv",
            "build/rev/c1/rtl/msr_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.893, "target_ns": 0.893}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {"top": "msr_slice_tb", "files": ["build/rev/c1/tb/msr_slice_tb.sv"], "inc": [],
            "data": ["build/rev/c1/tests/cases"], "defines": {"MSR_CASES": "\"build/rev/c1/tests/cases\""},
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=conflicts", "+test=backpressure", "+test=flat",
                         "+test=edges", "+test=saturation", "+test=reset",
                         "+test=replay", "+test=replay_backpressure", "+test=replay_reset", "+test=flag",
                         "+test=nonfinite"]},
  "spec": "doc/plan.rst",
  "model": "model/msr_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/msr_slice/config_c1.mk", "sdc": ["flow/sdc/msr_slice_func.sdc"]},
  "goal": {"figure": "slice_rate_4x", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
