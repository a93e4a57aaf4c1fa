# Every level and revision from a clean build, included by the Makefile (make signoff)
#
# Revision a's flows, the ECO stages of b1 and b, each level's hand-off views right after its
# layout (its sign-off compares the committed views with them), the eight sign-off runs, and the
# project's own checks on every final layout. Stages are files in build/stages, each with its log
# in build/logs, and make runs up to RELEASE_JOBS of them side by side, as far as their memory
# allows (the flows on their configurations' 8 threads, the ECO stages on 4, sign-off runs on
# SIGNOFF_THREADS, the other tools on THREADS). A stage that fails leaves
# no file, so the stages after it do not run; make goes on with the others (-k) and fails at the end.

RELEASE_JOBS ?= 5
SIGNOFF_THREADS ?= 4
STAGES := $(BUILD)/stages
LOGS := $(BUILD)/logs

# Each stage reserves its peak memory (flow/stage_memory.txt, GiB) before it starts, and waits while
# the stages already running hold more than RELEASE_MEMORY_GIB less its need: the job count alone let
# three detailed routes and a sign-off run share the 47 GiB machine, and the kernel killed one. A
# waiting stage holds its job, so five jobs keep the critical path as busy as four did unchecked.
RELEASE_MEMORY_GIB ?= 42
STAGE_MEMORY = $(PYTHON) flow/scripts/stage_memory.py
SLICE_ROOT := $(SLICE_WORK)/results/asap7/msr_slice
TOP_ROOT := $(TOP_WORK)/results/asap7/msr_top

# A stage's own make runs serially, without this one's -j and -k (STAGE_MAKE): the flow's make reads
# some files that a step writes as a side effect, and run in parallel it stops on them at once
# ('No rule to make target 2_1_floorplan.sdc'). A stage's parallelism is its tools' threads.
STAGE_MAKE = $(MAKE) -j1 --no-keep-going

# $(call run_stage,COMMAND): the command's output goes to the stage's log
define run_stage
	@mkdir -p $(STAGES) $(LOGS)
	@$(STAGE_MEMORY) acquire $(STAGES)/.memory flow/stage_memory.txt $(notdir $@) $(RELEASE_MEMORY_GIB)
	@echo "$$(date -u +%H:%M:%S) $(notdir $@) started"
	@( $(1) ) > $(LOGS)/$(notdir $@).log 2>&1 || { $(STAGE_MEMORY) release $(STAGES)/.memory $(notdir $@); \
	  echo "$$(date -u +%H:%M:%S) $(notdir $@) FAILED"; exit 1; }
	@$(STAGE_MEMORY) release $(STAGES)/.memory $(notdir $@)
	@echo "$$(date -u +%H:%M:%S) $(notdir $@) done"
	@touch $@
endef

.PHONY: release-stages
.SECONDARY:

release-stages: $(addprefix $(STAGES)/,signoff-slice-a signoff-top-a signoff-slice-b1 signoff-top-b1 \
  signoff-slice-b signoff-top-b flat-a flat-b1 flat-b scan-a scan-b1 scan-b figures port-arrivals \
  signoff-slice-c signoff-top-c flat-c scan-c spares-c figures-c port-arrivals-c)

# Revision a, in two steps a level: the slice's outline and the top's pins come first, since
# revision c's layouts need only those of revision a
$(STAGES)/slice-a-outline:
	$(call run_stage,$(STAGE_MAKE) slice-outline)

$(STAGES)/slice-a: $(STAGES)/slice-a-outline
	$(call run_stage,$(STAGE_MAKE) views)

$(STAGES)/top-a-pins: $(STAGES)/slice-a
	$(call run_stage,$(STAGE_MAKE) top-pins)

$(STAGES)/top-a: $(STAGES)/top-a-pins
	$(call run_stage,$(TOP_FLOW) -j1 --no-keep-going finish)

# The ECO stages run on their own pinned thread count (ECO_THREADS and ECO_TOP_THREADS, 4), not on
# THREADS: their routing, and so their repair, changes with the thread count.

# Revision b1: the slice's ECO, its views, and revision a's top streamed with them
$(STAGES)/slice-b1: $(STAGES)/slice-a
	$(call run_stage,$(STAGE_MAKE) eco-b1 && $(STAGE_MAKE) views-b1)

$(STAGES)/top-b1: $(STAGES)/top-a $(STAGES)/slice-b1
	$(call run_stage,$(STAGE_MAKE) top-b1)

# Revision b: both levels' ECOs on revision b1
$(STAGES)/slice-b: $(STAGES)/slice-b1
	$(call run_stage,$(STAGE_MAKE) eco-b && $(STAGE_MAKE) views-b)

$(STAGES)/top-b: $(STAGES)/top-b1 $(STAGES)/slice-b
	$(call run_stage,$(STAGE_MAKE) eco-top-b ECO_TOP_START=b1 \
	  ECO_TOP_VIEWS=$(BUILD)/views/msr_slice-b)

# Revision c: revision b's RTL laid out afresh on revision b's outline and pins (flow/rev_c.mk).
# Revision b's ECOs keep revision a's outline, pins and pin order (sign-off's frozen check of
# revision b), so the layouts of c take them from revision a's first steps and need not wait for
# revision b; the sign-off runs of c, whose frozen start is revision b's final layout, still do.
$(STAGES)/slice-c: $(STAGES)/slice-a-outline
	$(call run_stage,$(STAGE_MAKE) slice-c SLICE_C_OUTLINE=$(SLICE_ROOT)/base/2_1_floorplan.odb)

$(STAGES)/top-c: $(STAGES)/top-a-pins $(STAGES)/slice-c
	$(call run_stage,$(STAGE_MAKE) top-c TOP_C_OUTLINE=$(TOP_ROOT)/base/3_2_place_iop.odb)

$(STAGES)/signoff-slice-c: $(STAGES)/slice-b
$(STAGES)/signoff-top-c: $(STAGES)/top-b

# Hand-off views of each level and revision, then its sign-off; a top's sign-off reads its slice's
$(STAGES)/handoff-slice-%: $(STAGES)/slice-%
	$(call run_stage,$(STAGE_MAKE) handoff-level REV=$* LEVEL=msr_slice)

$(STAGES)/handoff-top-%: $(STAGES)/top-%
	$(call run_stage,$(STAGE_MAKE) handoff-level REV=$* LEVEL=msr_top)

config_of = signoff/$(1)$(if $(filter a,$(2)),,_$(2)).toml

$(STAGES)/signoff-slice-%: $(STAGES)/handoff-slice-%
	$(call run_stage,$(SIGNOFF) run $(call config_of,msr_slice,$*) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))

# A top's bench is its revision's patched copy (eco/revisions.mk; revision c's is revision b's)
rev_copy = $(if $(filter c,$(1)),b,$(1))

$(STAGES)/signoff-top-%: $(STAGES)/handoff-top-% $(STAGES)/signoff-slice-%
	$(call run_stage,(test -d $(BUILD)/rev/$(call rev_copy,$*) || $(STAGE_MAKE) rev-$(call rev_copy,$*)) && $(SIGNOFF) run $(call config_of,msr_top,$*) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))

# The project's own checks on the final layouts of each revision
$(STAGES)/flat-%: $(STAGES)/signoff-slice-% $(STAGES)/signoff-top-%
	$(call run_stage,$(STAGE_MAKE) flat REV=$*)

variant_of = $(if $(filter a,$(1)),base,$(1))

$(STAGES)/scan-%: $(STAGES)/slice-% $(STAGES)/top-%
	$(call run_stage,$(FLUSH) $(SLICE_ROOT)/$(call variant_of,$*)/6_final.odb $(BUILD)/scan/msr_slice-$* && \
	  $(FLUSH) $(TOP_ROOT)/$(call variant_of,$*)/6_final.odb $(BUILD)/scan/msr_top-$*)

$(STAGES)/figures: $(STAGES)/slice-a $(STAGES)/top-a
	$(call run_stage,$(STAGE_MAKE) figures)

$(STAGES)/port-arrivals: $(STAGES)/signoff-top-a
	$(call run_stage,$(STAGE_MAKE) port-arrivals REV=a)

$(STAGES)/spares-c: $(STAGES)/slice-c $(STAGES)/top-c
	$(call run_stage,$(STAGE_MAKE) spares-c)

$(STAGES)/figures-c: $(STAGES)/slice-c $(STAGES)/top-c
	$(call run_stage,$(STAGE_MAKE) figures-c)

$(STAGES)/port-arrivals-c: $(STAGES)/signoff-top-c
	$(call run_stage,$(STAGE_MAKE) port-arrivals REV=c)
