# msr_top with four msr_slice partitions: implementation settings beside the locked limits
include = "signoff/msr_top.limits.toml"
name = "msr_top-$rev"
design = "designs/msr_top.json"
patience = 4

[vars]
rev = "a"

[files]
synth = "build/msr_top/results/asap7/msr_top/base/1_2_yosys.v"
odb = "build/msr_top/results/asap7/msr_top/base/6_final.odb"
gds = "build/msr_top/results/asap7/msr_top/base/6_final.gds"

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
lef = "build/views/msr_slice/msr_slice.lef"
gds = "build/views/msr_slice/msr_slice.gds"
lib = { slow = "build/views/msr_slice/msr_slice_slow.lib", fast = "build/views/msr_slice/msr_slice_fast.lib", typical = "build/views/msr_slice/msr_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow's own scripts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets of the two clock domains, released through msr_rst_sync"
