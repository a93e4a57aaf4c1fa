# Revision c1 as a metal-only change on revision c's routed layouts (included by the Makefile)
#
#   make eco-c1-timing   the paths through every net that the slice's edit list touches, timed at
#                        both corners in both modes with wires estimated from placement, on
#                        revision c's database without and with the edits
#                        (build/eco_c1/msr_slice_{c,c1}_{func,shift}.txt), then compared
#                        (flow/eco/eco_c1_compare.py) against the slack floor ECO_C1_FLOOR_PS
#   make eco-c1-slice    the slice's ECO stage: revision c's 6_final.odb (ECO_C1_SLICE_START) with
#                        the edits, routed on the layers ECO_C1_LAYERS, checked, and written as the
#                        c1 variant's 6_final.odb, .def, .v, .sdc (revision c's) and .gds
#   make eco-c1-slice-fails  the stage's checks, each run once on a bad input, must fail
#
# The edits name every connection (flow/eco/eco_c1_slice.edits); they use revision c's spare
# gates and tie cells alone.
#
# The stage (work files in build/eco_c1/slice, summary in its eco_c1_slice.txt, one log a session
# in the c1 variant's log folder):
#   1. patch  (eco_c1_slice.tcl)  the edits on revision c's database; nets that gain a pin and new
#             nets lose their wires, nets that only lose pins are trimmed (or routed again where
#             trimming would cut a segment back); writes the DEF to route
#   2. route  (eco_c1_route.tcl)  a scratch session on that DEF: every other net held as special
#             wiring, the edited nets routed by global and detailed routing on ECO_C1_LAYERS
#   3. apply  (eco_c1_slice.tcl)  the edits again on revision c's database and the routed wires on
#             their nets; checks that each edited net's metal joins all its pins, that no pin that
#             left a net still touches its metal, and the layers of the new shapes
#   4. check  (eco_c1_check.tcl)  check_drc over the region of the change, on revision c and on
#             the result; compare_drc.py fails on a violation that revision c does not have
#   5. compare_def.py: every net outside the edits has the same DEF entry in c and c1
#   6. the results copied to the c1 variant's folder, and the GDS streamed by the flow from its DEF
# Every step's failure stops the stage with a non-zero status and leaves no 6_final file of c1.
# The check sessions need about 19 GB of memory each (they run one after the other).
ECO_C1_THREADS ?= 2
ECO_C1_FLOOR_PS ?= 5
ECO_C1_OUT := $(BUILD)/eco_c1
ECO_C1_WORK ?= $(SLICE_WORK)
ECO_C1_SLICE_START := $(SLICE_WORK)/results/asap7/msr_slice/c/6_final.odb
ECO_C1_SLICE_EDITS := $(ROOT)/flow/eco/eco_c1_slice.edits
ECO_C1_SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/msr_slice/config_c1.mk WORK_HOME=$(ECO_C1_WORK) \
  FLOW_VARIANT=c1 NUM_CORES=$(ECO_C1_THREADS)

.PHONY: eco-c1-timing
eco-c1-timing:
	mkdir -p $(ECO_C1_OUT)
	status=0; pids=""; for reading in c c1; do for mode in func shift; do \
	  ECO_START=$(ECO_C1_SLICE_START) ECO_EDITS_FILE=$(ECO_C1_SLICE_EDITS) \
	  ECO_EDITS=$$([ $$reading = c1 ] && echo 1) ECO_SDC=$(ROOT)/flow/sdc/msr_slice_$$mode.sdc \
	  ECO_TIMING_OUT=$(ECO_C1_OUT)/msr_slice_$${reading}_$$mode.txt \
	  $(ECO_C1_SLICE_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_timing.tcl \
	    RUN_LOG_NAME_STEM=eco_c1_timing_$${reading}_$$mode run > $(ECO_C1_OUT)/msr_slice_$${reading}_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { tail -n 5 $(ECO_C1_OUT)/*.log; exit 1; }
	$(PYTHON) flow/eco/eco_c1_compare.py --floor $(ECO_C1_FLOOR_PS) $(ECO_C1_OUT) msr_slice

# The slice's ECO stage. ECO_C1_LAYERS bounds the new wiring (the pin layer M1 below the bottom
# layer is used for pin access); ECO_C1_DRC_MARGIN_UM grows the region of the DRC comparison.
ECO_C1_LAYERS ?= M2 M3
ECO_C1_DRC_MARGIN_UM ?= 5
ECO_C1_SLICE_OUT = $(ECO_C1_OUT)/slice
ECO_C1_RESULTS = $(ECO_C1_WORK)/results/asap7/msr_slice/c1
ECO_C1_LOGS = $(ECO_C1_WORK)/logs/asap7/msr_slice/c1
ECO_C1_ENV = ECO_START=$(ECO_C1_SLICE_START) ECO_EDITS_FILE=$(ECO_C1_SLICE_EDITS) \
  ECO_OUT=$(ECO_C1_SLICE_OUT) ECO_LAYERS="$(ECO_C1_LAYERS)" ECO_THREADS=$(ECO_C1_THREADS)
# one session of the stage: STEM, then the variables and script; the session's output goes to its
# log, and a failure shows the log's end
eco_c1_session = $(ECO_C1_ENV) $(2) $(ECO_C1_SLICE_FLOW) RUN_LOG_NAME_STEM=$(1) run > /dev/null || \
  { tail -n 15 $(ECO_C1_LOGS)/$(1).log; exit 1; }; echo "$(1): $$(( $$(date +%s) - $$t0 )) s" | tee -a $(ECO_C1_SLICE_OUT)/steps.txt

.PHONY: eco-c1-slice eco-c1-slice-fails
eco-c1-slice:
	test -f $(ECO_C1_SLICE_START)
	rm -rf $(ECO_C1_SLICE_OUT)
	mkdir -p $(ECO_C1_SLICE_OUT)/result $(ECO_C1_RESULTS) $(ECO_C1_LOGS)
	rm -f $(addprefix $(ECO_C1_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds 6_1_merged.gds)
	date +%s > $(ECO_C1_SLICE_OUT)/start_seconds
	t0=$$(date +%s); $(call eco_c1_session,eco_c1_patch,ECO_STEP=patch RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_slice.tcl)
	t0=$$(date +%s); $(call eco_c1_session,eco_c1_route,ECO_ROUTE_DEF=$(ECO_C1_SLICE_OUT)/patched.def \
	  ECO_ROUTE_NETS=$(ECO_C1_SLICE_OUT)/route_nets.txt ECO_ROUTE_OUT=$(ECO_C1_SLICE_OUT)/route \
	  RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_route.tcl)
	t0=$$(date +%s); $(call eco_c1_session,eco_c1_apply,ECO_STEP=apply ECO_ROUTED=$(ECO_C1_SLICE_OUT)/route/routed.tcl \
	  ECO_RESULTS=$(ECO_C1_SLICE_OUT)/result RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_slice.tcl)
	t0=$$(date +%s); $(call eco_c1_session,eco_c1_check_c,ECO_DB=$(ECO_C1_SLICE_START) \
	  ECO_REGION=$(ECO_C1_SLICE_OUT)/region.txt ECO_MARGIN=$(ECO_C1_DRC_MARGIN_UM) \
	  ECO_REPORT=$(ECO_C1_SLICE_OUT)/drc_c.rpt ECO_DEF=$(ECO_C1_SLICE_OUT)/start.def \
	  RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_check.tcl)
	t0=$$(date +%s); $(call eco_c1_session,eco_c1_check_c1,ECO_DB=$(ECO_C1_SLICE_OUT)/result/6_final.odb \
	  ECO_REGION=$(ECO_C1_SLICE_OUT)/region.txt ECO_MARGIN=$(ECO_C1_DRC_MARGIN_UM) \
	  ECO_REPORT=$(ECO_C1_SLICE_OUT)/drc_c1.rpt RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_check.tcl)
	$(PYTHON) flow/eco/route/compare_def.py $(ECO_C1_SLICE_OUT)/start.def $(ECO_C1_SLICE_OUT)/result/6_final.def \
	  $(ECO_C1_SLICE_OUT)/edited_nets.txt > $(ECO_C1_SLICE_OUT)/compare_def.txt || \
	  { grep -E "^(FAIL|nets compared)" $(ECO_C1_SLICE_OUT)/compare_def.txt | head; exit 1; }
	$(PYTHON) flow/eco/route/compare_drc.py $(ECO_C1_SLICE_OUT)/drc_c.rpt $(ECO_C1_SLICE_OUT)/drc_c1.rpt \
	  > $(ECO_C1_SLICE_OUT)/compare_drc.txt || { head -20 $(ECO_C1_SLICE_OUT)/compare_drc.txt; exit 1; }
	$(PYTHON) flow/eco/eco_c1_summary.py $(ECO_C1_SLICE_OUT) $(ECO_C1_THREADS) > $(ECO_C1_SLICE_OUT)/eco_c1_slice.txt || \
	  { cat $(ECO_C1_SLICE_OUT)/eco_c1_slice.txt; exit 1; }
	cp $(addprefix $(ECO_C1_SLICE_OUT)/result/,6_final.odb 6_final.def 6_final.v) $(ECO_C1_RESULTS)/
	cp $(dir $(ECO_C1_SLICE_START))6_final.sdc $(ECO_C1_RESULTS)/
	$(ECO_C1_SLICE_FLOW) do-gds > $(ECO_C1_LOGS)/eco_c1_gds.log 2>&1 || { tail -n 15 $(ECO_C1_LOGS)/eco_c1_gds.log; \
	  rm -f $(addprefix $(ECO_C1_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds); exit 1; }
	echo "seconds from start to GDS: $$(( $$(date +%s) - $$(cat $(ECO_C1_SLICE_OUT)/start_seconds) ))" >> $(ECO_C1_SLICE_OUT)/eco_c1_slice.txt
	cat $(ECO_C1_SLICE_OUT)/eco_c1_slice.txt

# Seen-to-fail runs of the stage's checks, on the work folder of a finished eco-c1-slice; each
# command must fail, and for the reason named by its report line:
#   1. the edit list with an added edit (tests/cases/eco_c1_bad.edits) and the routed wires of the
#      good run: the apply step must find an edited net that does not join its new pin
#   2. the routed wires on the layers M2 to M2 alone: the apply step must find new shapes on M3
#   3. the result's DEF with one coordinate of another net moved (tests/eco/eco_c1_alter_def.py):
#      compare_def.py must find that net
#   4. the result with a short in the region of the change (tests/eco/eco_c1_short.tcl):
#      check_drc and compare_drc.py must find a new violation
ECO_C1_FAILS_OUT = $(ECO_C1_OUT)/slice_fails
ECO_C1_BAD_EDITS ?= $(ROOT)/tests/cases/eco_c1_bad.edits
eco_c1_expect_fail = if $(1); then echo "$(2): the check passed a bad input"; exit 1; fi; \
  grep -m 3 -E "$(3)" $(4) || { echo "$(2): failed without the expected report line"; exit 1; }; \
  echo "$(2): failed as it should"

eco-c1-slice-fails:
	test -f $(ECO_C1_SLICE_OUT)/route/routed.tcl
	test -f $(ECO_C1_SLICE_OUT)/result/6_final.odb
	rm -rf $(ECO_C1_FAILS_OUT)
	mkdir -p $(ECO_C1_FAILS_OUT)/bad_edits $(ECO_C1_FAILS_OUT)/bad_layers
	cat $(ECO_C1_SLICE_EDITS) $(ECO_C1_BAD_EDITS) > $(ECO_C1_FAILS_OUT)/bad.edits
	$(call eco_c1_expect_fail,$(ECO_C1_ENV) ECO_EDITS_FILE=$(ECO_C1_FAILS_OUT)/bad.edits \
	  ECO_OUT=$(ECO_C1_FAILS_OUT)/bad_edits ECO_STEP=apply ECO_ROUTED=$(ECO_C1_SLICE_OUT)/route/routed.tcl \
	  ECO_RESULTS=$(ECO_C1_FAILS_OUT)/bad_edits RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_slice.tcl \
	  $(ECO_C1_SLICE_FLOW) RUN_LOG_NAME_STEM=eco_c1_fails_edits run \
	  > /dev/null 2>&1,unrouted pin,^FAIL: net .* is not joined,$(ECO_C1_FAILS_OUT)/bad_edits/eco_c1_apply.txt)
	$(call eco_c1_expect_fail,$(ECO_C1_ENV) ECO_LAYERS="M2 M2" ECO_OUT=$(ECO_C1_FAILS_OUT)/bad_layers ECO_STEP=apply \
	  ECO_ROUTED=$(ECO_C1_SLICE_OUT)/route/routed.tcl ECO_RESULTS=$(ECO_C1_FAILS_OUT)/bad_layers \
	  RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_slice.tcl $(ECO_C1_SLICE_FLOW) RUN_LOG_NAME_STEM=eco_c1_fails_layers run \
	  > /dev/null 2>&1,layers,^FAIL: net .* has a new shape on,$(ECO_C1_FAILS_OUT)/bad_layers/eco_c1_apply.txt)
	$(PYTHON) tests/eco/eco_c1_alter_def.py $(ECO_C1_SLICE_OUT)/result/6_final.def $(ECO_C1_SLICE_OUT)/edited_nets.txt \
	  $(ECO_C1_FAILS_OUT)/altered.def
	$(call eco_c1_expect_fail,$(PYTHON) flow/eco/route/compare_def.py $(ECO_C1_SLICE_OUT)/start.def \
	  $(ECO_C1_FAILS_OUT)/altered.def $(ECO_C1_SLICE_OUT)/edited_nets.txt \
	  > $(ECO_C1_FAILS_OUT)/compare_def.txt,other net changed,^FAIL: net,$(ECO_C1_FAILS_OUT)/compare_def.txt)
	ECO_DB=$(ECO_C1_SLICE_OUT)/result/6_final.odb ECO_EDITED=$(ECO_C1_SLICE_OUT)/edited_nets.txt \
	  ECO_REGION=$(ECO_C1_SLICE_OUT)/region.txt ECO_BAD=$(ECO_C1_FAILS_OUT)/short.odb \
	  RUN_SCRIPT=$(ROOT)/tests/eco/eco_c1_short.tcl $(ECO_C1_SLICE_FLOW) RUN_LOG_NAME_STEM=eco_c1_fails_short run > /dev/null
	$(ECO_C1_ENV) ECO_DB=$(ECO_C1_FAILS_OUT)/short.odb ECO_REGION=$(ECO_C1_SLICE_OUT)/region.txt \
	  ECO_MARGIN=$(ECO_C1_DRC_MARGIN_UM) ECO_REPORT=$(ECO_C1_FAILS_OUT)/drc_short.rpt \
	  RUN_SCRIPT=$(ROOT)/flow/eco/eco_c1_check.tcl $(ECO_C1_SLICE_FLOW) RUN_LOG_NAME_STEM=eco_c1_fails_check run > /dev/null
	$(call eco_c1_expect_fail,$(PYTHON) flow/eco/route/compare_drc.py $(ECO_C1_SLICE_OUT)/drc_c.rpt \
	  $(ECO_C1_FAILS_OUT)/drc_short.rpt > $(ECO_C1_FAILS_OUT)/compare_drc.txt,new violation,^NEW: ,$(ECO_C1_FAILS_OUT)/compare_drc.txt)
