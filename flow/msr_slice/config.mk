# msr_slice partition on ASAP7, read by OpenROAD-flow-scripts as DESIGN_CONFIG
SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = msr_slice
export WORK_HOME ?= $(PROJECT_ROOT)/build/msr_slice
export NUM_CORES = 8

# Sources
# The file list is the one that signoff reads, so both see the same RTL.
SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/msr_slice.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SLICE_RTL))
export SYNTH_HDL_FRONTEND = slang

# Lane count for a trial: make LANES=N builds from a copy of the package with
# that count, in the work area and in a flow variant of its own;
# rtl/msr_pkg.sv stays as it is.
ifneq ($(strip $(LANES)),)
  LANES_PACKAGE := $(WORK_HOME)/lanes$(LANES)/msr_pkg.sv
  LANES_EDIT := $(shell mkdir -p $(dir $(LANES_PACKAGE)) && \
    sed -E 's/(localparam +int +LANES *= *)[0-9]+/\1$(LANES)/' $(PROJECT_ROOT)/rtl/msr_pkg.sv > $(LANES_PACKAGE).new && \
    grep -Eq 'localparam +int +LANES *= *$(LANES) *;' $(LANES_PACKAGE).new && \
    { cmp -s $(LANES_PACKAGE).new $(LANES_PACKAGE) || cp $(LANES_PACKAGE).new $(LANES_PACKAGE); } && echo ok)
  ifneq ($(LANES_EDIT),ok)
    $(error LANES=$(LANES): no 'localparam int LANES' line found in rtl/msr_pkg.sv)
  endif
  export VERILOG_FILES := $(subst $(PROJECT_ROOT)/rtl/msr_pkg.sv,$(LANES_PACKAGE),$(VERILOG_FILES))
  export FLOW_VARIANT ?= lanes$(LANES)
endif

# Constraints
# The flow reads the functional SDC with scan_en left free, so that shift
# paths between scan flops get hold repair too.
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/msr_slice_func.sdc
export MSR_SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^set +clk_period +([0-9.]+).*/\1/p' $(SDC_FILE) | head -1)

# Synthesis
# Slow corner; no adder map and no generic ABC pass, so that ABC maps the
# arithmetic for delay. LVT gives the flops and clock buffers; SLVT is
# there for the paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every unit keeps its hierarchy, so equal registers of different lanes are
# not merged into one far-reaching flop, and cells keep their unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The platform assigns DONT_USE_CELLS after this file, so it is overridden
# here. DFFHQx4 has no scan twin, so flops map to DFFHQN* (swapped to SDFH*).
# Scan flops stay usable, so that repair can size the swapped flops; flop
# mapping never picks them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Repair corners (the macro has one view, used at both)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core is sized from the synthesized netlist in PRE_FLOORPLAN_TCL.
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/size_core.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export MACRO_HALO = 1.0
export MACRO_CHANNEL = 2.7
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export CROSSBAR_MAX_DENSITY = 55
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/pins.tcl

# Placement and scan
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PORT_REGISTERS = lb_ready cmd_ready lb_valid cmd_valid
SLICE_CHAINS := $(shell sed -nE 's/.*localparam +int +SLICE_CHAINS *= *([0-9]+).*/\1/p' $(PROJECT_ROOT)/rtl/msr_pkg.sv)
export SCAN_CHAINS = clk 0 $(SLICE_CHAINS)
export SCAN_ENABLE = scan_en
export SCAN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_INVERTER = INVx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Clock tree and repair (margin in ps)
# Hold margin: timing inside the top was 4 to 6 ps worse than the block
# alone, and placement parasitics leave a few more to global routing.
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)

# BUFx12 in place of the stock BUFx24: the smaller buffer with M5 clock
# wires cut the flops' spread at the slow corner from 118 to 62 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)

# M5 wire estimate for clocks, SRAM clock pins off the tree builder's macro
# tree (cts_pre.tcl); each SRAM clocked from the free tree MACRO_CLOCK_EARLY
# ps ahead of the flops at the fast corner, which covers its 50 ps input
# hold while its inputs keep setup slack (cts_post.tcl)
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_CLOCK_EARLY = 70

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
