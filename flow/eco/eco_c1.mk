# Revision c1 as a metal-only change on revision c's routed layouts (included by the Makefile)
#
#   make eco-c1-timing   the paths through every net that the slice's edit list touches, timed at
#                        both corners in both modes with wires estimated from placement, on
#                        revision c's database without and with the edits
#                        (build/eco_c1/msr_slice_{c,c1}_{func,shift}.txt), then compared
#                        (flow/eco/eco_c1_compare.py) against the slack floor ECO_C1_FLOOR_PS
#
# The edits name every connection (flow/eco/eco_c1_slice.edits); they use revision c's spare
# gates and tie cells alone. The routing of the edits is not written yet.
ECO_C1_THREADS ?= 2
ECO_C1_FLOOR_PS ?= 5
ECO_C1_OUT := $(BUILD)/eco_c1
ECO_C1_SLICE_START := $(SLICE_WORK)/results/asap7/msr_slice/c/6_final.odb
ECO_C1_SLICE_EDITS := $(ROOT)/flow/eco/eco_c1_slice.edits
ECO_C1_SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/msr_slice/config_c1.mk WORK_HOME=$(SLICE_WORK) \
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
