# msr_slice partition, revision c1 (draft): revision c's RTL with the saturation flag also set by an
# infinity or NaN code, to be made as a metal-only ECO with spare gates on revision c's routed layout.
# Settings and goals as in revision c's configuration. The synthesized netlist comes from make synth-c1
# (revision c's flow settings); the final layout does not exist yet.
include = "signoff/msr_slice.limits.toml"
name = "msr_slice-c1"
design = "designs/msr_slice_c1.json"

[files]
synth = "build/msr_slice/results/asap7/msr_slice/c1/1_2_yosys.v"
odb = "build/msr_slice/results/asap7/msr_slice/c1/6_final.odb"
gds = "build/msr_slice/results/asap7/msr_slice/c1/6_final.gds"

# Not set yet, [frozen]: the ECO's start (revision c's 6_final.odb), what it keeps and the cells it may change
# are set by the layout work of revision c1.

# At most 1% of revision c's 42,925 placed cells change (its final layout; runs/msr_slice_c/cells.txt)
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 429

# Revision c's area and power goals hold for c1, whose change uses revision c's spare cells
[[goal]]
figure = "cell_area_um2"
max = 6550

[[goal]]
figure = "power_mw"
max = 78.9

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

# Not set yet, [[rebuilt]]: the hand-off views of revision c1 (handoff/c1/msr_slice) against the level's build,
# once the layout of c1 exists, as in revision c's configuration.
