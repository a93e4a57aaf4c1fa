# Revision b1 (conflict replay) of the slice: an ECO on revision a's routed database
#
#   make eco-b1-synth   the b1 RTL synthesized by the slice's flow, for the equivalence check
#   make eco-b1         the ECO stage: revision a's 6_final.odb to the b1 variant's final files
#
# ECO_WORK names another work area (a copy of the start database in its base variant).

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT := $(abspath $(ECO_DIR)/../..)
ECO_WORK ?= $(ECO_ROOT)/build/msr_slice
ECO_THREADS ?= 4
ECO_START := $(ECO_WORK)/results/asap7/msr_slice/base
ECO_RESULTS := $(ECO_WORK)/results/asap7/msr_slice/b1
ECO_LOGS := $(ECO_WORK)/logs/asap7/msr_slice/b1
ECO_REPORTS := $(ECO_WORK)/reports/asap7/msr_slice/b1
ECO_B1_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_ROOT)/designs/msr_slice_b1.json'))['files']))")

.PHONY: eco-b1-synth eco-b1

# The b1 sources replace the slice's file list; everything else is the slice's configuration
eco-b1-synth: rev-b1
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/msr_slice/config.mk \
	  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=b1 NUM_CORES=$(ECO_THREADS) \
	  VERILOG_FILES="$(addprefix $(ECO_ROOT)/,$(ECO_B1_RTL))" synth

# The ECO stage reads the b1 netlist for the edits; the GDS is merged by the flow from the DEF
ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/msr_slice/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=b1 NUM_CORES=$(ECO_THREADS)

eco-b1:
	test -f $(ECO_RESULTS)/1_2_yosys.v || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(ECO_DIR)/eco.mk eco-b1-synth
	ECO_START=$(ECO_START)/6_final.odb ECO_B1_NETLIST=$(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_FLOW) RUN_SCRIPT=$(ECO_DIR)/eco_b1.tcl RUN_LOG_NAME_STEM=eco_b1 run
	grep -q "^cells added" $(ECO_REPORTS)/eco_b1.txt
	$(ECO_FLOW) do-gds

# Views of the b1 slice for the top, and the top of revision b1: revision a's routed top, read with
# the b1 slice's abstract and streamed with its GDS (flow/eco/top_abstract.tcl)
SLICE_B1_VIEWS := $(ECO_ROOT)/build/views/msr_slice-b1
TOP_B1_RESULTS := $(ECO_ROOT)/build/msr_top/results/asap7/msr_top/b1
TOP_A_RESULTS := $(ECO_ROOT)/build/msr_top/results/asap7/msr_top/base
TOP_B1_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/msr_top/config.mk \
  WORK_HOME=$(ECO_ROOT)/build/msr_top FLOW_VARIANT=b1 SLICE_VIEWS=$(SLICE_B1_VIEWS)

.PHONY: views-b1 top-b1

views-b1:
	$(MAKE) --no-print-directory slice-views SLICE_RESULTS=$(ECO_RESULTS) SLICE_VIEWS=$(SLICE_B1_VIEWS) VIEW_STAGE=6_final
	cp $(ECO_RESULTS)/6_final.gds $(SLICE_B1_VIEWS)/msr_slice.gds

top-b1:
	mkdir -p $(TOP_B1_RESULTS) $(subst /results/,/logs/,$(TOP_B1_RESULTS)) $(subst /results/,/reports/,$(TOP_B1_RESULTS))
	cp $(addprefix $(TOP_A_RESULTS)/,6_final.sdc 1_2_yosys.v 1_2_yosys.sdc) $(TOP_B1_RESULTS)/
	TOP_ABSTRACT_DEF=$(TOP_A_RESULTS)/6_final.def $(TOP_B1_FLOW) RUN_SCRIPT=$(ECO_DIR)/top_abstract.tcl RUN_LOG_NAME_STEM=top_abstract run
	$(TOP_B1_FLOW) do-gds

# Views of the b slice for the top of revision b
SLICE_B_VIEWS := $(ECO_ROOT)/build/views/msr_slice-b
SLICE_B_RESULTS := $(ECO_ROOT)/build/msr_slice/results/asap7/msr_slice/b

.PHONY: views-b

views-b:
	$(MAKE) --no-print-directory slice-views SLICE_RESULTS=$(SLICE_B_RESULTS) SLICE_VIEWS=$(SLICE_B_VIEWS) VIEW_STAGE=6_final
	cp $(SLICE_B_RESULTS)/6_final.gds $(SLICE_B_VIEWS)/msr_slice.gds
