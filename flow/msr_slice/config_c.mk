# msr_slice revision c: revision b's RTL laid out afresh on release 1.0's outline, read by
# OpenROAD-flow-scripts as DESIGN_CONFIG. Everything not set here is revision a's configuration.
# C_BASELINE=1 builds the variant c_base with revision a's flow settings and none of the recovery
# below, as the baseline that each recovery step is measured against.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

C_BASELINE ?=
export FLOW_VARIANT = $(if $(C_BASELINE),c_base,c)

# Sources: revision b's patched copy (make rev-b)
SLICE_C_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/msr_slice_c.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SLICE_C_RTL))

# Floorplan: die and core of revision b's released layout, not sized from this netlist, which
# would grow the die past the locked area
export OUTLINE_REFERENCE ?= $(WORK_HOME)/results/asap7/msr_slice/b/6_final.odb
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/reference_outline.tcl

ifeq ($(C_BASELINE),)
# Spare cells after global placement, ahead of the chain stitch (place_post_c.tcl): half a percent
# of revision b's 45,185 placed cells (sign-off of msr_slice-b, release 1.0)
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_post_c.tcl
export SPARE_CELLS = 1
export SPARE_BASE_CELLS = 45185

# Clock tree without dummy loads: on this netlist the tree builder's 641 dummy loads (71 um2) left
# hold repair with the same work (3,578 buffers with them, 3,565 without, at the same margin)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load

# After the tree: chains re-stitched by the tree's arrivals, then hold repaired with a margin for
# each endpoint class (cts_post_c.tcl, post_cts_c.tcl)
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post_c.tcl
export SCAN_RESTITCH ?= 1

# Hold margins by endpoint class (ps): the estimate's optimism against the routed layout at FF,
# endpoint by endpoint, on revision c's baseline (make hold-margins MEASURE_VARIANT=c_base), among
# the endpoints that the baseline's repair left within 10 ps above its 10 ps margin, at the 99.9th
# percentile, rounded up: scan inputs +8.1 (2,301 endpoints), register data pins +7.4 (550), SRAM
# inputs +7.8 (88). Taken over every endpoint estimated below 30 ps the SRAM inputs read +16.0,
# from endpoints far above the margin (the baseline's SRAM inputs all routed at +11.3 ps or more);
# a run with 16 ps put 679 hold buffers on them in its SRAM pass, against 483 at 8 ps.
export HOLD_MARGIN_SI = 9
export HOLD_MARGIN_D = 8
export HOLD_MARGIN_MACRO = 8
endif
