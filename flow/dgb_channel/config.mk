# Channel partition dgb_channel on ASAP7, run through OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = dgb_channel
export DESIGN_NICKNAME = dgb_channel

CHANNEL_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export CHANNEL_ROOT ?= $(abspath $(CHANNEL_FLOW_DIR)/../..)
export CHANNEL_FLOW_DIR

# Our own scripts report each stage
export SKIP_REPORT_METRICS = 1

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(CHANNEL_ROOT)/rtl/dgb_pkg.sv \
  $(filter-out %/dgb_pkg.sv,$(sort $(wildcard \
    $(CHANNEL_ROOT)/rtl/dgb_channel.sv \
    $(CHANNEL_ROOT)/rtl/dgb_regs.sv \
    $(CHANNEL_ROOT)/rtl/dgb_rd_*.sv \
    $(CHANNEL_ROOT)/rtl/dgb_wr_*.sv \
    $(CHANNEL_ROOT)/rtl/dgb_retry_*.sv \
    $(CHANNEL_ROOT)/rtl/dgb_clock_gate.sv)))
export SDC_FILE = $(CHANNEL_ROOT)/constraints/dgb_channel/flow.sdc
export CHANNEL_SDC = $(SDC_FILE)

# Retry RAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at SS, the back end repairs SS and FF together.
# DONT_USE_CELLS comes from flow/channel.mk's command line, since the platform overwrites a design's value.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan: outline, pins, macros, M6 reservation and scan flops.
# The core holds 46% of the synthesized cells, grown by the 1.11 that the first placements measured, plus
# the RAMs: (1.11 x 4,136 + 936) / 0.46 = 12,016 um2. A 2:1 die with 1.08 um core margins on whole sites
# and rows gives a core of 77.004 x 156.06 um (12,017 um2).
export DIE_AREA = 0 0 79.164 158.22
export CORE_AREA = 1.08 1.08 78.084 157.14
export FOOTPRINT_TCL = $(CHANNEL_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(CHANNEL_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(CHANNEL_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW_DIR)/scan_stitch.tcl

# Clock tree: the port budgets follow the tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CHANNEL_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW_DIR)/post_cts.tcl
# 15 ps ran hold repair out of buffers at the clock tree (RSZ-0060, 6,816 buffers for 4,779 endpoints)
export HOLD_SLACK_MARGIN = 10

# Routing: M6 is the partition's top layer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
