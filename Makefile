# Bilberry-MSR: build, check and hand-off targets
#
#   make test      the landing checks (CI): model, pin table, revision c's hold classes, stage memory,
#                  the top ECO's repeatable edits, benches of revisions a to c1, mutants, coverage,
#                  both levels' constraints, the slice through placement and its floorplan and scan
#                  targets
#   make slice     the slice to GDS;  make top   the top to GDS (after the slice's views)
#   make views     the slice's hand-off views used by the top
#   make signoff   every level from a clean build, then the sign-off runs
#   make handoff   a revision's hand-off views (REV=a)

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

.PHONY: test model-test pin-table-test hold-classes-test stage-memory-test eco-top-leaf-test cases bench bench-slice bench-top bench-reset-mutants bench-b1 bench-b slice-place slice-check slice-views \
        top-synth top-place top-early scan-flush scan-flush-slice scan-flush-top xprop slice top views \
        signoff flat figures port-arrivals pictures power-sources clean

# Landing checks
test: model-test pin-table-test hold-classes-test stage-memory-test eco-top-leaf-test xprop bench bench-reset-mutants bench-b1 bench-b bench-c1 bench-c1-mutants bench-c1-b \
  slice-check scan-flush-slice top-early

model-test:
	$(PYTHON) -m pytest -q model

# The top's pin table script on a good LEF and on two bad ones (tests/cases/lef_pins_*.lef)
pin-table-test:
	$(PYTHON) -m pytest -q tests/pins

# Revision c's hold repair by endpoint class on a small netlist, with the slice's and the top's
# margins (tests/flow/hold_classes_test.tcl)
hold-classes-test:
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 1 tests/flow/hold_classes_test.tcl

# The release stages' memory reservations, on flow/release.mk and on short sleeping stages
stage-memory-test:
	$(PYTHON) tests/flow/stage_memory_test.py

# The top ECO of revision b gives the same edits under eight hash seeds, its new registers on the
# clock leaf of most of their cone's kept registers, a tie to the highest name (tests/eco/eco_top_leaf_test.py)
eco-top-leaf-test:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/eco/eco_top_leaf_test.py

# Reference vectors (generated files, committed)
cases:
	$(PYTHON) tests/gen_cases.py

bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/msr_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_slice-bench

# The top bench of every revision is its patched copy, with eco/reset_ports (eco/revisions.mk)
bench-top: rev-a
	$(SIGNOFF) run signoff/msr_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_top-bench

# The top bench's checks of the port registers in a reset, apb_pslverr included, seen to fail on the RTL
# without each term of the mend (tests/eco/reset_ports_mutants.py)
bench-reset-mutants: rev-a
	$(PYTHON) tests/eco/reset_ports_mutants.py

# Revision b1: the slice's bench, coverage and mutants, and the top's bench, on the patched copy
bench-b1: rev-b1
	$(SIGNOFF) run signoff/msr_slice_b1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_slice-b1-bench
	$(SIGNOFF) run signoff/msr_top_b1.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_top-b1-bench

# Revision b: both levels' bench, coverage and mutants on the patched copy
bench-b: rev-b
	$(SIGNOFF) run signoff/msr_slice_b.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_slice-b-bench
	$(SIGNOFF) run signoff/msr_top_b.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_top-b-bench

# Revision c1: both levels' bench, coverage and mutants on the patched copy
.PHONY: bench-c1
bench-c1: rev-c1
	$(SIGNOFF) run signoff/msr_slice_c1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_slice-c1-bench
	$(SIGNOFF) run signoff/msr_top_c1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/msr_top-c1-bench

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

# Slice views for the top, one corner a session (sessions run side by side), from the placed
# database for the landing checks and from the final one for hand-off (VIEW_STAGE)
VIEW_STAGE ?= 6_final
slice-views:
	mkdir -p $(SLICE_VIEWS)
	pids=""; for corner in SS FF TT; do \
	  VIEW_ODB=$(SLICE_RESULTS)/$(VIEW_STAGE).odb VIEW_CORNER=$$corner VIEW_OUT=$(SLICE_VIEWS) \
	  VIEW_LEF=$$([ $$corner = SS ] && echo 1) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 2 flow/scripts/slice_views.tcl > $(SLICE_VIEWS)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { tail -20 $(SLICE_VIEWS)/*.log; exit 1; }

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

FLUSH := THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/flush.py

scan-flush-slice: slice-place
	$(FLUSH) $(SLICE_RESULTS)/$(SCAN_STAGE).odb $(BUILD)/scan/msr_slice

scan-flush-top: top-place
	$(FLUSH) $(TOP_RESULTS)/$(SCAN_STAGE).odb $(BUILD)/scan/msr_top

xprop:
	$(PYTHON) tests/xprop/xprop.py msr_slice $(BUILD)/xprop/msr_slice
	$(PYTHON) tests/xprop/xprop.py msr_top $(BUILD)/xprop/msr_top

# Full flows
slice:
	$(SLICE_FLOW) finish

# The first steps alone: the slice's outline (die and core, which no later step changes) and the
# top's pins (release 1.1's, from flow/msr_top/pins_release_1_1.txt, in place after the pin
# placement step), which revision c takes from revision a
slice-outline:
	$(SLICE_FLOW) $(SLICE_RESULTS)/2_1_floorplan.odb

top-pins:
	$(TOP_FLOW) $(TOP_RESULTS)/3_2_place_iop.odb

# The top's pin table, written again from release 1.1's hand-off LEF in the repository's history
.PHONY: pin-table
pin-table:
	git show 548b38f:handoff/a/msr_top/msr_top.lef | $(PYTHON) flow/scripts/lef_pins.py \
	  "the hand-off LEF of msr_top in release 1.1 (commit 548b38f, handoff/a/msr_top/msr_top.lef)" \
	  > flow/msr_top/pins_release_1_1.txt

$(SLICE_RESULTS)/6_final.gds:
	$(SLICE_FLOW) finish

# The views take the slice's layout as it stands: running the slice's flow again would merge its
# GDS anew, with a new header date, so that its sign-off run no longer matches it
views: $(SLICE_RESULTS)/6_final.gds
	$(MAKE) slice-views VIEW_STAGE=6_final
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/msr_slice.gds

top: views
	$(TOP_FLOW) finish

# Pictures of both routed levels for runs/
pictures:
	klayout -zz -r flow/scripts/gds_image.py -rd gds=$(SLICE_RESULTS)/6_final.gds -rd out=runs/msr_slice/route.png
	klayout -zz -r flow/scripts/gds_image.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd out=runs/msr_top/route.png

# The top's power sources for sign-off, generated from its grid (committed)
power-sources:
	cp $(TOP_WORK)/reports/asap7/msr_top/base/power_sources.toml signoff/msr_top.power.toml

# Every level and revision from a clean build, then the six sign-off runs and the project's own
# checks on every final layout (flow/release.mk). Every stage whose inputs exist runs, and the
# target fails if any of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv from this run;
# SIGNOFF_ARGS=--release is the release run, whose record check compares its figures with the
# committed runs/signoff.csv (sign-off refuses --record together with --release).
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean
	status=0; $(MAKE) -k -j $(RELEASE_JOBS) release-stages || status=1; \
	grep -H "^SIGNOFF" $(BUILD)/logs/signoff-*.log; \
	grep -hE "^(parasitics|worst|FAIL)" $(BUILD)/logs/flat-*.log $(BUILD)/logs/scan-*.log; \
	ls $(BUILD)/stages; exit $$status

# Outline, utilization, partition channels and Vt mix of both final layouts
OPENROAD_SCRIPT := openroad -exit -no_init -threads $(THREADS)
figures:
	mkdir -p $(BUILD)/figures
	status=0; \
	FIGURES_ODB=$(SLICE_RESULTS)/6_final.odb $(OPENROAD_SCRIPT) flow/scripts/level_figures.tcl \
	  > $(BUILD)/figures/msr_slice.txt || status=1; \
	VT_ODB=$(SLICE_RESULTS)/6_final.odb VT_SLVT_MAX=32 $(OPENROAD_SCRIPT) flow/scripts/vt_count.tcl \
	  >> $(BUILD)/figures/msr_slice.txt || status=1; \
	FIGURES_ODB=$(TOP_RESULTS)/6_final.odb FIGURES_CHANNEL_MAX=10 $(OPENROAD_SCRIPT) flow/scripts/level_figures.tcl \
	  > $(BUILD)/figures/msr_top.txt || status=1; \
	VT_ODB=$(TOP_RESULTS)/6_final.odb VT_SLVT_MAX=32 $(OPENROAD_SCRIPT) flow/scripts/vt_count.tcl \
	  >> $(BUILD)/figures/msr_top.txt || status=1; \
	ECO_ODB=$(SLICE_RESULTS)/6_final.odb $(OPENROAD_SCRIPT) flow/scripts/eco_sites.tcl \
	  > $(BUILD)/figures/msr_slice_eco_sites.log || status=1; \
	CELLS_ODB=$(SLICE_RESULTS)/6_final.odb $(OPENROAD_SCRIPT) flow/scripts/cell_accounting.tcl \
	  > $(BUILD)/figures/msr_slice_cells.log || status=1; \
	CELLS_ODB=$(TOP_RESULTS)/6_final.odb $(OPENROAD_SCRIPT) flow/scripts/cell_accounting.tcl \
	  > $(BUILD)/figures/msr_top_cells.log || status=1; \
	for name in msr_slice_eco_sites msr_slice_cells msr_top_cells; do \
	  sed -n '/^# generated by/,$$p' $(BUILD)/figures/$$name.log > $(BUILD)/figures/$$name.txt; \
	done; \
	grep -vE "^(OpenROAD|Features|This program|Components)" $(BUILD)/figures/*.txt; \
	exit $$status

# Flat timing of the top with its four slices, from both levels' sign-off runs of a revision
# (REV = a, b1 or b): one session for each mode and corner, side by side
REV ?= a
SIGNOFF_SLICE = $(BUILD)/signoff/msr_slice-$(REV)
SIGNOFF_TOP = $(BUILD)/signoff/msr_top-$(REV)
FLAT_OUT = $(BUILD)/flat/$(REV)
flat:
	mkdir -p $(FLAT_OUT)
	pids=""; for mode in func shift; do for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=$(SIGNOFF_TOP) FLAT_SLICE=$(SIGNOFF_SLICE) \
	  FLAT_REPORT=$(FLAT_OUT)/$${mode}_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads 2 -exit flow/scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -hE "^(parasitics|clock|worst|FAIL)" $(FLAT_OUT)/*.log; exit $$status

# Clock arrival of the top's port registers against their mean, at each corner, from the top's
# sign-off run
# (revision a's files keep their names; a later revision's carry its name and read its slice views)
ARRIVAL_NAME = port_arrivals$(if $(filter a,$(REV)),,_$(REV))
ARRIVAL_SLICE_VIEWS = $(if $(filter a,$(REV)),$(SLICE_VIEWS),$(BUILD)/views/msr_slice-$(REV))
port-arrivals:
	mkdir -p $(BUILD)/figures
	status=0; for corner in SS TT FF; do \
	  ARRIVAL_RUN=$(SIGNOFF_TOP) ARRIVAL_CORNER=$$corner ARRIVAL_VIEWS=$(ARRIVAL_SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads 2 -exit flow/scripts/port_arrivals.tcl \
	    > $(BUILD)/figures/$(ARRIVAL_NAME)_$$corner.log 2>&1 || status=1; \
	  grep -v "^Warning" $(BUILD)/figures/$(ARRIVAL_NAME)_$$corner.log; \
	done; exit $$status

clean:
	rm -rf $(SLICE_WORK) $(TOP_WORK) $(BUILD)/views $(BUILD)/signoff $(BUILD)/rev $(BUILD)/handoff \
	  $(BUILD)/stages $(BUILD)/logs $(BUILD)/flat $(BUILD)/scan $(BUILD)/figures

# Revisions after the netlist freeze (patched copies under build/rev)
include eco/revisions.mk

# Hand-off views of a revision (flow/handoff.mk)
include flow/handoff.mk

# ECO stages on the routed levels (flow/eco/) and the whole build (flow/release.mk)
include flow/eco/eco.mk
include flow/eco/eco_b.mk
include flow/eco/eco_top.mk
include flow/release.mk

# Revision c (flow/rev_c.mk)
include flow/rev_c.mk

# Revision c1 (flow/rev_c1.mk, flow/eco/eco_c1.mk)
include flow/rev_c1.mk
include flow/eco/eco_c1.mk
include flow/spare_reach.mk
