# Bilberry-MSR slice partition (msr_slice): limits from the requirements.
# Port budgets of the partition are derived from the top and are not fixed here.
kind = "block"
kit = "asap7"

# Planned slice size is about 26,000 cells; this ceiling is twice that.
cells = 52000

[limits]
# 3% per rail in total, shared: 1.0% inside the slice, 2.0% in the top's grid.
ir_drop_pct = 1.0

[routing]
# The slice routes on M1 to M6 only; M7 and above belong to the top.
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 3 mW for each 128x64 macro at full rate.
macro_mw = { fakeram7_128x64 = 3.0 }

# Core clock: 1.12 GHz at SS 0.63 V 100 C; setup uncertainty 25 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Any other clock keeps at least the core clock's uncertainty.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Slice throughput with conflict-free standard patterns: one pixel every
# 36/LANES cycles at 4x and 72/LANES at 8x (bench figures from the workload run).
[[goal]]
figure = "slice_rate_4x"
value = "bench_cycles_per_px_4x * bench_lanes / 36"
max = 1.0

[[goal]]
figure = "slice_rate_8x"
value = "bench_cycles_per_px_8x * bench_lanes / 72"
max = 1.0

# Outline at RTL freeze: near square, sized from the netlist at 48% starting
# utilization (137.43 x 137.43 um = 18,887 um2); the ECO revisions keep it.
[[goal]]
figure = "die_area_um2"
max = 18900
