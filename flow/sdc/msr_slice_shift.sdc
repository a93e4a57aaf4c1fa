# msr_slice, scan shift mode (times in ps, loads in fF)
set clk_period 10000
set setup_uncertainty 25
set hold_uncertainty 8

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Scan enable held on: every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port budgets
#
# In shift mode the chains are the only data that moves, and the top passes
# scan_in and scan_out between its pins and the slices through registers or
# wire only. Every port gets half of the register path (period less setup
# uncertainty) outside; minimum delays are 0, as in the functional mode.
set plain_outside [expr {($clk_period - $setup_uncertainty) / 2.0}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$reference -max $plain_outside $inputs
set_input_delay {*}$reference -min 0 $inputs
set_output_delay {*}$reference -max $plain_outside [all_outputs]
set_output_delay {*}$reference -min 0 [all_outputs]
