{
  "top": "msr_slice",
  "files": ["rtl/msr_pkg.sv", "rtl/msr_icg.sv", "rtl/msr_sram_128x64.sv",
            "rtl/msr_xbar.sv", "rtl/msr_lane.sv", "rtl/msr_pack.sv",
            "rtl/msr_lbw.sv", "rtl/msr_sched.sv", "rtl/msr_seq.sv", "rtl/msr_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.893, "target_ns": 0.893}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {"top": "msr_slice_tb", "files": ["tb/msr_slice_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=conflicts", "+test=backpressure", "+test=flat",
                         "+test=edges", "+test=saturation", "+test=reset"]},
  "spec": "doc/plan.rst",
  "model": "model/msr_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/msr_slice/config.mk", "sdc": ["flow/sdc/msr_slice_func.sdc"]},
  "goal": {"figure": "slice_rate_4x", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
