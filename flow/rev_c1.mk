# Revision c1 of the slice (the saturation flag also set by an infinity or NaN code), included by the
# Makefile. Revision c1 is made later as a metal-only ECO on revision c's routed layout, so its
# netlist must keep every register of revision c and its encoding.
#
#   make synth-c1          c1's slice synthesized with revision c's flow settings (config_c1.mk, variant
#                          c1), then its registers compared with those of c's synthesized netlist
#   make registers-c1      the same comparison against c's routed netlist (6_final.v), once it exists
#   make bench-c1-mutants  the nonfinite run of c1's bench on msr_pack without the second converter's
#                          stage_keep term in the flag, with revision b's flag, and with a set that wins
#                          over the reset, each of which must fail it, and on c1's RTL, which must pass
#   make bench-c1-b        revision b's slice bench on c1's RTL: the runs whose pixels hold infinities
#                          or NaNs that b's flag bits leave clear must fail, the others pass
# (make bench-c1, in the Makefile, runs sign-off's bench, coverage and mutants of c1.)
#
# Synthesis alone needs few threads: C1_THREADS (4) replaces the configuration's 8.
C1_THREADS ?= 4
SLICE_C1_RESULTS = $(SLICE_WORK)/results/asap7/msr_slice/c1
SLICE_C_SYNTH = $(SLICE_WORK)/results/asap7/msr_slice/c/1_2_yosys.v
SLICE_C_ROUTED = $(SLICE_WORK)/results/asap7/msr_slice/c/6_final.v
SLICE_C1_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/msr_slice/config_c1.mk WORK_HOME=$(SLICE_WORK) \
  FLOW_VARIANT=c1 NUM_CORES=$(C1_THREADS)
C1_REGISTERS = $(PYTHON) flow/eco/c1_registers.py

.PHONY: synth-c1 registers-c1 bench-c1-mutants bench-c1-b

synth-c1:
	test -d $(BUILD)/rev/c1 || $(MAKE) rev-c1
	$(SLICE_C1_FLOW) synth
	$(C1_REGISTERS) $(SLICE_C1_RESULTS)/1_2_yosys.v $(SLICE_C_SYNTH)

registers-c1:
	$(C1_REGISTERS) $(SLICE_C1_RESULTS)/1_2_yosys.v $(SLICE_C_ROUTED) --c-synth $(SLICE_C_SYNTH)

bench-c1-mutants:
	test -d $(BUILD)/rev/c1 || $(MAKE) rev-c1
	$(PYTHON) tests/eco/c1_flag_mutants.py

bench-c1-b:
	test -d $(BUILD)/rev/c1 || $(MAKE) rev-c1
	test -d $(BUILD)/rev/b || $(MAKE) rev-b
	$(PYTHON) tests/eco/c1_flag_mutants.py --b-bench $(BUILD)/rev/b
