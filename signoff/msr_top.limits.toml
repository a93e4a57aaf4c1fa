# Bilberry-MSR top level (msr_top, with four msr_slice partitions): limits from the requirements.
kind = "block"
kit = "asap7"

# Planned top logic is about 12,000 cells, partitions counted as macros; this ceiling is twice that.
cells = 24000

[limits]
# 3% per rail in total, shared: 2.0% in the top's grid, 1.0% inside each slice.
ir_drop_pct = 2.0

[routing]
# Signal and clock routing at the top goes up to M7.
top_layer = "M7"
# The top's power grid ends on M7 too, as the slice's ends on M6.
top_supply_layer = "M7"

[power]
# 5 mW for each 256x64 or 64x256 macro at full rate.
macro_mw = { fakeram_256x64 = 5.0, fakeram7_64x256 = 5.0 }

# Core clock: 1.12 GHz at SS 0.63 V 100 C; setup uncertainty 25 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.025]

# APB clock: 100 MHz, asynchronous to the core, 300 ps setup uncertainty.
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Any other clock keeps at least the core clock's uncertainty.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Color-cache ports (command and sample, with their ready outputs): 360 ps.
[[timing.port]]
name = ["cmd_*", "smp_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Memory write path, the farther neighbor: 450 ps.
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB: 5 ns each way.
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift: every timed port at least 30% of the 10 ns shift period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Engine throughput with conflict-free standard patterns: four pixels every
# 36/LANES cycles at 4x and 72/LANES at 8x (bench figures from the workload run).
[[goal]]
figure = "engine_rate_4x"
value = "bench_cycles_per_4px_4x * bench_lanes / 36"
max = 1.0

[[goal]]
figure = "engine_rate_8x"
value = "bench_cycles_per_4px_8x * bench_lanes / 72"
max = 1.0

# Outline at RTL freeze: two slices and one plain channel of at most 10 um
# across, two slices and the spine high (284.742 x 335.070 um = 95,409 um2);
# the ECO revisions keep it.
[[goal]]
figure = "die_area_um2"
max = 95500
