{
  "top": "msr_top",
  "files": ["build/rev/b1/rtl/msr_pkg.sv", "build/rev/b1/rtl/msr_icg.sv", "build/rev/b1/rtl/msr_sync2.sv",
            "build/rev/b1/rtl/msr_rst_sync.sv", "build/rev/b1/rtl/msr_sram_128x64.sv",
            "build/rev/b1/rtl/msr_sram_256x64.sv", "build/rev/b1/rtl/msr_sram_64x256.sv",
            "build/rev/b1/rtl/msr_xbar.sv", "build/rev/b1/rtl/msr_lane.sv", "build/rev/b1/rtl/msr_pack.sv",
            "build/rev/b1/rtl/msr_lbw.sv", "build/rev/b1/rtl/msr_sched.sv", "build/rev/b1/rtl/msr_seq.sv",
            "build/rev/b1/rtl/msr_slice.sv", "build/rev/b1/rtl/msr_dist.sv", "build/rev/b1/rtl/msr_wgen.sv",
            "build/rev/b1/rtl/msr_rob.sv", "build/rev/b1/rtl/msr_apb.sv", "build/rev/b1/rtl/msr_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.893, "target_ns": 0.893},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "msr_top_tb", "files": ["build/rev/b1/tb/msr_top_tb.sv"], "inc": [], "data": ["tests/cases"],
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
