# msr_top with four msr_slice partitions, revision b (the SAT register over the slices' saturation
# flags): an ECO on the routed database of revision b1, with the slices' revision b views. Settings as
# in the top's configuration of revision a, with the ECO's frozen start and cell count.
# The power sources are the chip grid's landing points on the top's M7 straps (a generated file)
include = ["signoff/msr_top.limits.toml", "signoff/msr_top.power.toml"]
name = "msr_top-b"
design = "designs/msr_top_b.json"
patience = 4

[files]
synth = "build/msr_top/results/asap7/msr_top/b/1_2_yosys.v"
odb = "build/msr_top/results/asap7/msr_top/b/6_final.odb"
gds = "build/msr_top/results/asap7/msr_top/b/6_final.gds"

# The ECO keeps revision b1's clock tree, placement, pins and outline; the new flops join existing
# ungated clock leaves.
[frozen]
start = "build/msr_top/results/asap7/msr_top/b1/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_apb.sat_clear[0]$_DFF_P_", "u_apb.sat_clear[1]$_DFF_P_", "u_apb.sat_clear[2]$_DFF_P_", "u_apb.sat_clear[3]$_DFF_P_",
          "u_slice0_5", "u_slice1_6", "u_slice2_7", "u_slice3_8"]
reason = "revision b is an ECO of revision b1's routed top; the four SAT clear registers join the register block's clock leaf, and the four tie cells that held the slices' cfg_sat_clr low drive nothing in revision b and are removed"

# At most 1% of revision a's 18,648 placed cells change (placed_cells of its final top in sign-off)
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 186

[[mode]]
name = "func"
sdc = ["flow/sdc/msr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/msr_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "msr_slice"
lef = "build/views/msr_slice-b/msr_slice.lef"
gds = "build/views/msr_slice-b/msr_slice.gds"
lib = { slow = "build/views/msr_slice-b/msr_slice_slow.lib", fast = "build/views/msr_slice-b/msr_slice_fast.lib", typical = "build/views/msr_slice-b/msr_slice_typical.lib" }

# Port budgets count from the mean clock arrival, and the plan holds the top's port registers
# within 30 ps of it at every corner, tighter than the clocks check's 5% of the period
[[goal]]
figure = "port_skew_ns"
max = 0.030

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow's own scripts"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the register block starts an access on apb_psel and ends it with apb_pready, so the access phase needs no look at apb_penable (interface, APB register block)"

[[allow]]
what = "unread_input"
names = ["cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "command-word bits that no opcode defines; the distributor keeps only the opcode and bits 4 to 0 (plan, Commands)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets of the two clock domains, released through msr_rst_sync"

# APB crossing: four-phase request and acknowledge, each through msr_sync2
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.req"]
reason = "four-phase handshake between pclk and clk"

# The core reset state reaches the pclk side through msr_sync2, both edges synchronized
[[crossing]]
scheme = "synchroniser"
from = ["rst"]
to = ["u_apb.u_core_rst_sync*"]
reason = "core reset state, ends an open APB access with PSLVERR"

# Held access and response: stable from before the request (acknowledge) is raised until it falls
[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "APB address, data and direction held without reset while the request is high; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.resp_data", "u_apb.resp_err"]
reason = "core response held without reset while the acknowledge is high; captured on the synchronized acknowledge"

# Scan data in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data is used only in shift mode; in functional mode the slices' scan inputs load nothing"


# The committed hand-off views against the level's build of this layout (make handoff-level),
# which comes before this run
[[rebuilt]]
committed = "handoff/b/msr_top/msr_top.lef"
built = "build/handoff/b/msr_top/msr_top.lef"

[[rebuilt]]
committed = "handoff/b/msr_top/msr_top_slow.lib"
built = "build/handoff/b/msr_top/msr_top_slow.lib"

[[rebuilt]]
committed = "handoff/b/msr_top/msr_top_typical.lib"
built = "build/handoff/b/msr_top/msr_top_typical.lib"

[[rebuilt]]
committed = "handoff/b/msr_top/msr_top_fast.lib"
built = "build/handoff/b/msr_top/msr_top_fast.lib"

[[rebuilt]]
committed = "handoff/b/msr_top/msr_top_func.sdc"
built = "build/handoff/b/msr_top/msr_top_func.sdc"

[[rebuilt]]
committed = "handoff/b/msr_top/msr_top_shift.sdc"
built = "build/handoff/b/msr_top/msr_top_shift.sdc"
