# msr_slice partition, revision b (revision b1 and the saturation flag): an ECO on the routed database
# of revision b1. Settings as in the slice's configuration of revision a, without the two allowances
# for the saturation ports, which revision b uses, and with the ECO's frozen start and cell count.
include = "signoff/msr_slice.limits.toml"
name = "msr_slice-b"
design = "designs/msr_slice_b.json"

[files]
synth = "build/msr_slice/results/asap7/msr_slice/b/1_2_yosys.v"
odb = "build/msr_slice/results/asap7/msr_slice/b/6_final.odb"
gds = "build/msr_slice/results/asap7/msr_slice/b/6_final.gds"

# The ECO keeps revision b1's clock tree, placement, pins and outline; the new flops join existing
# ungated clock leaves.
[frozen]
start = "build/msr_slice/results/asap7/msr_slice/b1/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision b is an ECO of revision b1's routed slice: msr_pack's stage_select becomes two binary bits in place of three one-hot bits (the resynthesized encoding), the saturation flag and the sat_clear port register join an ungated clock leaf, and the tie cell that held sts_sat low goes"
except = ["u_pack.g_slot*.stage_select*", "u_pack.sat_flag$_SDFF_PP0_", "sat_clear$_DFF_P_", "_12__5"]

# At most 1% of revision a's 44,859 placed cells change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 448

[[mode]]
name = "func"
sdc = ["flow/sdc/msr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/msr_slice_shift.sdc"]

# Port budgets of the partition, from the top floorplan: each port path has a register on both
# sides of the pin. Plain ports leave half of the 868 ps register path outside the slice; the
# handshake that the spine gates across slices leaves 200 ps inside (derivation in the SDC).
[[timing.port]]
name = ["lb_valid", "cmd_valid"]
modes = ["func"]
input_ns = [0.0, 0.668]

[[timing.port]]
name = ["lb_ready", "cmd_ready"]
modes = ["func"]
output_ns = [0.0, 0.668]

[[timing.port]]
name = ["lb_data*", "cmd_rows*", "cmd_mode", "ts_*", "px_ready", "cfg_*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.434]

[[timing.port]]
name = ["px_valid", "px_keep*", "px_data*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.434]

# Scan ports in functional mode: plain ports (scan_en is held at 0 there)
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow's own scripts"


# The committed hand-off views against the level's build of this layout (make handoff-level),
# which comes before this run
[[rebuilt]]
committed = "handoff/b/msr_slice/msr_slice.lef"
built = "build/handoff/b/msr_slice/msr_slice.lef"

[[rebuilt]]
committed = "handoff/b/msr_slice/msr_slice_slow.lib"
built = "build/handoff/b/msr_slice/msr_slice_slow.lib"

[[rebuilt]]
committed = "handoff/b/msr_slice/msr_slice_typical.lib"
built = "build/handoff/b/msr_slice/msr_slice_typical.lib"

[[rebuilt]]
committed = "handoff/b/msr_slice/msr_slice_fast.lib"
built = "build/handoff/b/msr_slice/msr_slice_fast.lib"

[[rebuilt]]
committed = "handoff/b/msr_slice/msr_slice_func.sdc"
built = "build/handoff/b/msr_slice/msr_slice_func.sdc"

[[rebuilt]]
committed = "handoff/b/msr_slice/msr_slice_shift.sdc"
built = "build/handoff/b/msr_slice/msr_slice_shift.sdc"
