# Revision b (saturation flag) of the slice: an ECO on revision b1's routed database
#
#   make eco-b-synth   the b RTL synthesized by the slice's flow, for the equivalence check
#   make eco-b         the ECO stage: the start variant's 6_final.odb to the b variant's final files
#
# ECO_WORK names another work area, ECO_B_START the variant folder of the start database (b1; base
# for a trial on revision a). ECO_B_DESIGN and ECO_B_REVISION name another design list and the
# target that makes its sources (none for sources that exist).

ECO_B_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_B_ROOT := $(abspath $(ECO_B_DIR)/../..)
ECO_WORK ?= $(ECO_B_ROOT)/build/msr_slice
ECO_THREADS ?= 4
ECO_B_START ?= b1
ECO_B_DESIGN ?= $(ECO_B_ROOT)/designs/msr_slice_b.json
ECO_B_REVISION ?= rev-b
ECO_B_RESULTS = $(ECO_WORK)/results/asap7/msr_slice/b
ECO_B_REPORTS = $(ECO_WORK)/reports/asap7/msr_slice/b
ECO_B_RTL = $(shell python3 -c "import json, os; print(' '.join(os.path.join('$(ECO_B_ROOT)', name) \
  for name in json.load(open('$(ECO_B_DESIGN)'))['files']))")

ECO_B_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_B_ROOT)/flow/msr_slice/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=b NUM_CORES=$(ECO_THREADS)

.PHONY: eco-b-synth eco-b

# The b sources replace the slice's file list; everything else is the slice's configuration
eco-b-synth: $(ECO_B_REVISION)
	$(ECO_B_FLOW) VERILOG_FILES="$(ECO_B_RTL)" synth

# The ECO stage reads the b netlist for the edits; the GDS is merged by the flow from the DEF
eco-b:
	test -f $(ECO_B_RESULTS)/1_2_yosys.v || $(MAKE) -f $(ECO_B_ROOT)/Makefile eco-b-synth
	ECO_START=$(ECO_WORK)/results/asap7/msr_slice/$(ECO_B_START)/6_final.odb \
	  ECO_B_NETLIST=$(ECO_B_RESULTS)/1_2_yosys.v \
	  $(ECO_B_FLOW) RUN_SCRIPT=$(ECO_B_DIR)/eco_b.tcl RUN_LOG_NAME_STEM=eco_b run
	grep -q "^cells added" $(ECO_B_REPORTS)/eco_b.txt
	$(ECO_B_FLOW) do-gds
