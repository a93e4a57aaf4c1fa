# msr_slice partition, revision c: revision b's RTL laid out afresh on revision b's outline, pins and
# pin order, with the hold and scan buffering recovered and spare cells. Settings as in revision b's
# configuration, with the outline kept against revision b's final layout and the area and power goals
# of the stepping. -D variant=c_base judges the baseline build (revision a's flow settings).
include = "signoff/msr_slice.limits.toml"
name = "msr_slice-$variant"
design = "designs/msr_slice_c.json"

[vars]
variant = "c"

[files]
synth = "build/msr_slice/results/asap7/msr_slice/$variant/1_2_yosys.v"
odb = "build/msr_slice/results/asap7/msr_slice/$variant/6_final.odb"
gds = "build/msr_slice/results/asap7/msr_slice/$variant/6_final.gds"

# A drop-in for revision b: the same die, core, pins and pin order
[frozen]
start = "build/msr_slice/results/asap7/msr_slice/b/6_final.odb"
keep = ["outline", "pins", "pin_order"]
reason = "revision c is a new layout of revision b's RTL that replaces revision b's slice in place, so only its outline and pins are held"

# Revision b's placed cell area (6,687.5 um2) less the recovered hold and scan buffering, with the
# fresh netlist and the spare cells added back (plan, stepping c)
[[goal]]
figure = "cell_area_um2"
max = 6550

# No more than revision b's power at TT on the workload (78.9 mW)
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


# The committed hand-off views against the level's build of this layout (make handoff-level),
# which comes before this run
[[rebuilt]]
committed = "handoff/$variant/msr_slice/msr_slice.lef"
built = "build/handoff/$variant/msr_slice/msr_slice.lef"

[[rebuilt]]
committed = "handoff/$variant/msr_slice/msr_slice_slow.lib"
built = "build/handoff/$variant/msr_slice/msr_slice_slow.lib"

[[rebuilt]]
committed = "handoff/$variant/msr_slice/msr_slice_typical.lib"
built = "build/handoff/$variant/msr_slice/msr_slice_typical.lib"

[[rebuilt]]
committed = "handoff/$variant/msr_slice/msr_slice_fast.lib"
built = "build/handoff/$variant/msr_slice/msr_slice_fast.lib"

[[rebuilt]]
committed = "handoff/$variant/msr_slice/msr_slice_func.sdc"
built = "build/handoff/$variant/msr_slice/msr_slice_func.sdc"

[[rebuilt]]
committed = "handoff/$variant/msr_slice/msr_slice_shift.sdc"
built = "build/handoff/$variant/msr_slice/msr_slice_shift.sdc"
