# Revision b (SAT register) of the top: an ECO on the top's routed database
#
#   make eco-top-b-synth   the b top RTL synthesized by the top's flow, for the equivalence check
#   make eco-top-b         the ECO stage: the start variant's 6_final.odb to the b variant's final files
#
# ECO_TOP_WORK names another work area, ECO_TOP_START the start variant in it (revision b1's top in
# the release, which has revision a's layout).

ECO_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_TOP_ROOT := $(abspath $(ECO_TOP_DIR)/../..)
ECO_TOP_WORK ?= $(ECO_TOP_ROOT)/build/msr_top
ECO_TOP_START ?= base
ECO_TOP_THREADS ?= 4
ECO_TOP_VIEWS ?= $(ECO_TOP_ROOT)/build/views/msr_slice
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/msr_top/b
ECO_TOP_REPORTS := $(ECO_TOP_WORK)/reports/asap7/msr_top/b

ECO_TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_TOP_ROOT)/flow/msr_top/config.mk \
  WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=b NUM_CORES=$(ECO_TOP_THREADS) SLICE_VIEWS=$(ECO_TOP_VIEWS)

.PHONY: eco-top-b-synth eco-top-b

# The b sources replace the top's file list (the slice stays a black box); the list is read once
# rev-b has made the copy
eco-top-b-synth: rev-b
	$(ECO_TOP_FLOW) VERILOG_FILES="$$(python3 $(ECO_TOP_ROOT)/flow/msr_top/synth_files.py $(ECO_TOP_ROOT) \
	  designs/msr_top_b.json designs/msr_slice_b.json)" synth

# The start is read with the b slice's abstract first (flow/eco/top_abstract.tcl); the stage reads
# the b netlist for the new registers' names, and the GDS is merged by the flow from the DEF
eco-top-b:
	test -f $(ECO_TOP_RESULTS)/1_2_yosys.v || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(ECO_TOP_DIR)/eco_top.mk eco-top-b-synth
	TOP_ABSTRACT_DEF=$(ECO_TOP_WORK)/results/asap7/msr_top/$(ECO_TOP_START)/6_final.def \
	  TOP_ABSTRACT_ODB=$(ECO_TOP_RESULTS)/eco_start.odb \
	  $(ECO_TOP_FLOW) RUN_SCRIPT=$(ECO_TOP_DIR)/top_abstract.tcl RUN_LOG_NAME_STEM=top_abstract run
	cp $(ECO_TOP_WORK)/results/asap7/msr_top/$(ECO_TOP_START)/6_final.sdc $(ECO_TOP_RESULTS)/eco_start.sdc
	ECO_START=$(ECO_TOP_RESULTS)/eco_start.odb ECO_B_NETLIST=$(ECO_TOP_RESULTS)/1_2_yosys.v \
	  $(ECO_TOP_FLOW) RUN_SCRIPT=$(ECO_TOP_DIR)/eco_top_b.tcl RUN_LOG_NAME_STEM=eco_top_b run
	grep -q "^cells added" $(ECO_TOP_REPORTS)/eco_top_b.txt
	$(ECO_TOP_FLOW) do-gds
