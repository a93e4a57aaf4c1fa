# msr_top revision c: revision b's RTL laid out afresh on release 1.0's outline with the slice
# views of revision c, read by OpenROAD-flow-scripts as DESIGN_CONFIG. Everything not set here is
# revision a's configuration. C_BASELINE=1 builds the variant c_base, as for the slice.
C_BASELINE ?=
TOP_C_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_C_ROOT := $(abspath $(TOP_C_DIR)/../..)
SLICE_VIEWS ?= $(TOP_C_ROOT)/build/views/msr_slice-$(if $(C_BASELINE),c_base,c)
VERILOG_FILES ?= $(shell python3 $(TOP_C_DIR)/synth_files.py $(TOP_C_ROOT) designs/msr_top_c.json \
  designs/msr_slice_c.json)
include $(TOP_C_DIR)/config.mk

export FLOW_VARIANT = $(if $(C_BASELINE),c_base,c)

# Floorplan: die and core of revision b's released layout
export OUTLINE_REFERENCE ?= $(WORK_HOME)/results/asap7/msr_top/b/6_final.odb
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/reference_outline.tcl

# Pins: revision b's, shape for shape (FOOTPRINT_TCL at the floorplan). The
# top's pins are placed by the flow's pin placer, whose result follows the cells' placement: a
# first layout of revision c moved 515 of them.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/reference_pins.tcl
# The place stage does not see FOOTPRINT_TCL and runs the pin placer: copy the pins back after it.
export POST_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/reference_pins_place.tcl

ifeq ($(C_BASELINE),)
# Spare cells after global placement, ahead of the chain stitch (place_post_c.tcl): half a percent
# of revision b's 18,917 placed cells (sign-off of msr_top-b, release 1.0)
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post_c.tcl
export SPARE_CELLS = 1
export SPARE_BASE_CELLS = 18917

# Clock tree without dummy loads, as the slice's
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load

# After the tree: chains re-stitched by the tree's arrivals, then hold repaired with a margin for
# each endpoint class (cts_post_c.tcl, post_cts_c.tcl)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post_c.tcl
export SCAN_RESTITCH ?= 1
# The chains' first and last flops are port registers (scan_in, scan_out), which the plan holds within
# 30 ps of the mean clock arrival (sign-off's port skew goal). The walk starts at the leaf nearest the
# scan_in port: a layout with revision b's pins then started two chains at +35.1 and -31.4 ps at SS.
# A window of 15 ps on the estimate after the tree leaves room for the routed result.
export SCAN_END_WINDOW_PS = 15

# Hold margins by endpoint class (ps): the difference between the repair's estimate and the routed
# layout at FF, endpoint by endpoint, on revision c's baseline (make hold-margins
# MEASURE_VARIANT=c_base), among the endpoints that the baseline's repair left within 10 ps above
# its 20 ps margin, at the 99.9th percentile, rounded up: scan inputs +13.0 (713 endpoints),
# register data pins and outputs +6.4 (694). The routed result includes the repair at global
# route, which revision c keeps; it put buffers on 80 of those data pins, and with their delay
# taken back the figures read +16.9 and +24.3. No SRAM or slice input was estimated below 30 ps,
# so they keep revision a's 20 ps.
export HOLD_MARGIN_SI = 14
export HOLD_MARGIN_D = 7
export HOLD_MARGIN_MACRO = 20
# Register data pins with a hold path from an input port (591 of them, in u_apb and u_dist) keep
# revision a's 20 ps as well: their input delays count from the mean clock arrival at the registers
# (flow/sdc/msr_top_func.sdc), not from their own leaf, and a layout built with 7 ps on them missed
# hold at FF on one, apb_pwdata[7] to u_apb/hold_wdata[7], by 0.1 ps in sign-off
export HOLD_MARGIN_PORT = 20

# The repair at global route with the same margins by class (grt_pre_c.tcl): with the flow's one
# margin of 20 ps it put 2,275 hold buffers on the endpoints that the classes had left between 7 and
# 20 ps after the tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre_c.tcl
endif
