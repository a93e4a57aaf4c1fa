{
  "top": "msr_top",
  "files": ["rtl/msr_pkg.sv", "rtl/msr_icg.sv", "rtl/msr_sync2.sv", "rtl/msr_rst_sync.sv",
            "rtl/msr_sram_128x64.sv", "rtl/msr_sram_256x64.sv", "rtl/msr_sram_64x256.sv",
            "rtl/msr_xbar.sv", "rtl/msr_lane.sv", "rtl/msr_pack.sv",
            "rtl/msr_lbw.sv", "rtl/msr_sched.sv", "rtl/msr_seq.sv", "rtl/msr_slice.sv",
            "rtl/msr_dist.sv", "rtl/msr_wgen.sv", "rtl/msr_rob.sv", "rtl/msr_apb.sv", "rtl/msr_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.893, "target_ns": 0.893},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "msr_top_tb", "files": ["build/rev/a/tb/msr_top_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=select", "+test=reject", "+test=backpressure", "+test=flat",
                         "+test=reset_core", "+test=reset_ports", "+test=reset_apb", "+test=reset_both", "+test=reset_xfer", "+test=apb"]},
  "spec": "doc/plan.rst",
  "model": "model/msr_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x256", "fakeram_256x64", "msr_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/msr_top/config.mk", "sdc": ["flow/sdc/msr_top_func.sdc"]},
  "goal": {"figure": "engine_rate_4x", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
