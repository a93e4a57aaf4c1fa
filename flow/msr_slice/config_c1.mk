# msr_slice revision c1: revision c's flow settings on revision c1's RTL (the saturation flag also set
# by an infinity or NaN code), read by OpenROAD-flow-scripts as DESIGN_CONFIG. Revision c1 is made as
# a metal-only ECO on revision c's routed layout; this configuration gives the synthesized netlist
# whose registers are compared with revision c's (flow/rev_c1.mk, make synth-c1).
include $(dir $(lastword $(MAKEFILE_LIST)))config_c.mk

export FLOW_VARIANT = c1

# Sources: revision c1's patched copy (make rev-c1)
SLICE_C1_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/msr_slice_c1.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SLICE_C1_RTL))
