# Bilberry-MSR: build, check and hand-off targets
#
#   make test      the landing checks (CI): model, benches, mutants, coverage, both levels'
#                  constraints, the slice through placement and its floorplan and scan targets
#   make slice     the slice to GDS;  make top   the top to GDS (after the slice's views)
#   make views     the slice's hand-off views used by the top
#   make signoff   every level from a clean build, then the sign-off runs

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
THREADS ?= 4

ROOT := $(abspath .)
BUILD := $(ROOT)/build
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME)

SLICE_CONFIG := $(ROOT)/flow/msr_slice/config.mk
SLICE_WORK := $(BUILD)/msr_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/msr_slice/base
SLICE_FLOW := $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)

TOP_CONFIG := $(ROOT)/flow/msr_top/config.mk
TOP_WORK := $(BUILD)/msr_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/msr_top/base
SLICE_VIEWS := $(BUILD)/views/msr_slice
TOP_FLOW := $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: test model-test cases bench bench-slice bench-top slice-place slice-check slice-views \
        top-synth top-place top-early scan-flush scan-flush-slice scan-flush-top xprop slice top views \
        signoff clean

# Landing checks
test: model-test xprop bench slice-check scan-flush-slice top-early

model-test:
	$(PYTHON) -m pytest -q model

# Reference vectors (generated files, committed)
cases:
	$(PYTHON) tests/gen_cases.py

bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/msr_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_slice-bench

bench-top:
	$(SIGNOFF) run signoff/msr_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_top-bench

# Slice through placement, its constraints, floorplan and scan targets
slice-place:
	$(SLICE_FLOW) place

slice-check: slice-place
	$(SIGNOFF) run signoff/msr_slice.toml --early $(SLICE_RESULTS)/3_place.odb \
	  --out $(BUILD)/signoff/msr_slice-early
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_LIMITS=signoff/msr_slice.limits.toml \
	  SCAN_CHAINS="clk 0 4" CHECK_CENTRE_DENSITY=55 \
	  openroad -exit -no_init -threads $(THREADS) flow/scripts/check_layout.tcl
	VT_ODB=$(SLICE_RESULTS)/3_place.odb VT_SLVT_MAX=32 \
	  openroad -exit -no_init -threads $(THREADS) flow/scripts/vt_count.tcl

# Slice views for the top, one corner a session, from the placed database for the landing checks
# and from the final one for hand-off (VIEW_STAGE)
VIEW_STAGE ?= 6_final
slice-views:
	for corner in SS FF TT; do \
	  VIEW_ODB=$(SLICE_RESULTS)/$(VIEW_STAGE).odb VIEW_CORNER=$$corner VIEW_OUT=$(SLICE_VIEWS) \
	  VIEW_LEF=$$([ $$corner = SS ] && echo 1) \
	  openroad -exit -no_init -threads $(THREADS) flow/scripts/slice_views.tcl || exit 1; \
	done

# Top constraints on its synthesized netlist, with the placed slice's views
top-synth: slice-place
	$(MAKE) slice-views VIEW_STAGE=3_place
	$(TOP_FLOW) synth

top-place: top-synth
	$(TOP_FLOW) place

top-early: top-synth
	$(SIGNOFF) run signoff/msr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/signoff/msr_top-early

# Scan flush in shift mode on a level's netlist (3_place in the landing checks, 6_final for
# hand-off) and the four-state reset simulation
SCAN_STAGE ?= 3_place

scan-flush: scan-flush-slice scan-flush-top

scan-flush-slice: slice-place
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/flush.py \
	  $(SLICE_RESULTS)/$(SCAN_STAGE).odb $(BUILD)/scan/msr_slice

scan-flush-top: top-place
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/flush.py \
	  $(TOP_RESULTS)/$(SCAN_STAGE).odb $(BUILD)/scan/msr_top

xprop:
	$(PYTHON) tests/xprop/xprop.py msr_slice $(BUILD)/xprop/msr_slice
	$(PYTHON) tests/xprop/xprop.py msr_top $(BUILD)/xprop/msr_top

# Full flows
slice:
	$(SLICE_FLOW) finish

views: slice
	$(MAKE) slice-views VIEW_STAGE=6_final

top: views
	$(TOP_FLOW) finish

signoff: clean slice views top
	$(SIGNOFF) run signoff/msr_slice.toml
	$(SIGNOFF) run signoff/msr_top.toml

clean:
	rm -rf $(SLICE_WORK) $(TOP_WORK) $(SLICE_VIEWS) $(BUILD)/signoff
