# msr_top on ASAP7, read by OpenROAD-flow-scripts as DESIGN_CONFIG; the four
# msr_slice partitions are hardened macros
TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = msr_top
export DESIGN_NICKNAME = msr_top
export WORK_HOME ?= $(PROJECT_ROOT)/build/msr_top
export NUM_CORES ?= 8

# Sources: signoff's file list without the slice's own RTL; msr_slice is a
# black box behind its Liberty view
export VERILOG_FILES ?= $(shell python3 $(TOP_FLOW_DIR)/synth_files.py $(PROJECT_ROOT) \
  designs/msr_top.json designs/msr_slice.json)
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow reads the functional SDC with scan_en left free, so that shift
# paths between scan flops get hold repair too.
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/msr_top_func.sdc
export MSR_SCAN_EN_FREE = 1

# Hardened slice views, one Liberty file a corner
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/views/msr_slice
SLICE_LEF ?= $(SLICE_VIEWS)/msr_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/msr_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/msr_slice_fast.lib

# Platform SRAMs (typical view only)
SRAMS = fakeram7_64x256 fakeram_256x64
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_SLOW_LIB)

# Synthesis
# Slow corner; no adder map and no generic ABC pass, so that ABC maps the
# arithmetic for delay. LVT gives the flops and clock buffers. Modules above
# 1,000 NAND2 equivalents (the spine units) keep their hierarchy, so that
# their cells can be found by name.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# The platform assigns DONT_USE_CELLS after this file, so it is overridden
# here. DFFHQx4 has no scan twin, so flops map to DFFHQN* (swapped to SDFH*).
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Place and route repair both corners (the SRAMs have one view, used at both)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_FAST_LIB)
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Slew and capacitance repaired with margin: with none, the spine's long nets,
# repaired against estimated wires, came out up to 28% over the slew limit
# once extracted; with 20%, two nets in the crowded south channel were still
# 14% over
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Floorplan
# Die and spine are sized from the slice and SRAM views in PRE_FLOORPLAN_TCL;
# the halos are the rows kept clear around every macro.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/power_sources.tcl

# Placement and scan
# Pin layers and regions are set in PRE_IO_PLACEMENT_TCL.
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
# The pins themselves are release 1.1's, shape for shape, from a table written from its hand-off LEF
# (pins_release_1_1.txt, make pin-table), so that a new layout keeps the pins that the chip has
# been built to. The flow's pin placer follows the cells' placement: with the reset terms of the port
# registers in the RTL it moved 564 of the 583 pins along their edges and changed their order.
export PIN_TABLE ?= $(TOP_FLOW_DIR)/pins_release_1_1.txt
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/table_pins.tcl
# The place stage does not see FOOTPRINT_TCL and runs the pin placer: place the pins back after it.
export POST_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/table_pins_place.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
PACKAGE_INT = $(shell sed -nE 's/.*localparam +int +$(1) *= *([0-9]+).*/\1/p' $(PROJECT_ROOT)/rtl/msr_pkg.sv)
TOP_CHAIN_FIRST := $(shell echo $$((4 * $(call PACKAGE_INT,SLICE_CHAINS))))
TOP_PCLK_FIRST := $(shell echo $$(($(TOP_CHAIN_FIRST) + $(call PACKAGE_INT,TOP_CLK_CHAINS))))
export SCAN_CHAINS = clk $(TOP_CHAIN_FIRST) $(call PACKAGE_INT,TOP_CLK_CHAINS) \
  pclk $(TOP_PCLK_FIRST) $(call PACKAGE_INT,TOP_PCLK_CHAINS)
export SCAN_ENABLE = scan_en
export SCAN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_INVERTER = INVx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Clock tree and repair
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree is built, ahead of the repair
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)

# Hold repair after the tree needs about 3,700 buffers, a fifth of the top's
# cells and the repair's default ceiling: nearly every input port's register
# is clocked 270 ps (FF) down the tree, which the 5% derate turns into about
# 30 ps of hold to cover at each
export POST_CTS_REPAIR_ARGS = -max_buffer_percent 40
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)

# SRAM and slice clock pins off the tree builder's tree (cts_pre.tcl); after
# it, each macro gets a repeater chain of its own from the clock port, every
# MACRO_CLOCK_STEP um, delayed to its target arrival (cts_post.tcl). The SRAMs
# are clocked 120 ps ahead of the flops' mean at FF: at 70 ps the routed
# chains came out up to 15 ps later than estimated, the 5% derate on the
# unshared chain adds about 25 ps more, and the SRAMs' 50 ps input hold missed
# by 11 ps. Paths into the SRAMs had over 440 ps of setup slack at SS.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SLICE_LATENCY = $(SLICE_VIEWS)/msr_slice_fast.latency
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_CLOCK_EARLY = 120
export MACRO_CLOCK_STEP = 60
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# Registers more than CLOCK_LEAF_REACH um from their leaf buffer are clocked
# through repeaters (cts_post.tcl): the tree builder once left eight flops
# 83 um from theirs, at 118 ps of clock slew (TT) against sign-off's 60
export CLOCK_LEAF_REACH = 45

# Ungated port registers further than PORT_CLOCK_LIMIT ps (FF) from the port
# registers' mean get a leaf buffer of their own, delayed to the mean
# (cts_post.tcl): the plan holds them within 30 ps at every corner, and the
# reorder buffer's output registers came out 35.6 ps late at SS, 25.3 at FF
export PORT_CLOCK_LIMIT = 10

# Routing
# Clock nets on M5 to M7, as the tree and the macro chains were estimated:
# routed on M2 and M3, the chains to the slices came out twice as slow as
# planned, and hold into the slices missed by 25 ps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# Finish: the slices' layout goes into the top's GDS
export ADDITIONAL_GDS = $(SLICE_VIEWS)/msr_slice.gds
