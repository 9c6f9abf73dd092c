# ORFS settings of dgb_top, by stage. Paths are from the project root, where the flow runs.

export DESIGN_NAME = dgb_top
export DESIGN_NICKNAME = dgb_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW_DIR := $(TOP_ROOT)/flow/dgb_top

# Partition views, from the partition's abstract unless make passes others
CHANNEL_VIEWS ?= $(TOP_ROOT)/build/dgb_channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/dgb_channel.lef
CHANNEL_LIB_SLOW ?= $(CHANNEL_VIEWS)/dgb_channel_slow.lib
CHANNEL_LIB_FAST ?= $(CHANNEL_VIEWS)/dgb_channel_fast.lib

# Synthesis
TOP_VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_ROOT)/designs/dgb_top.json"))["files"]))'))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dgb_channel

export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_canonicalize.tcl
export SDC_FILE = $(TOP_ROOT)/constraints/dgb_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(wildcard $(CHANNEL_LEF))
export ADDITIONAL_LIBS = $(wildcard $(CHANNEL_LIB_SLOW))
# The partitions' GDS is merged into the top's; their retry RAMs have no layout
export ADDITIONAL_GDS = $(wildcard $(CHANNEL_VIEWS)/dgb_channel.gds)
export GDS_ALLOW_EMPTY = fake.*

# Both corners in every OpenROAD stage; the partition's views come with them
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_LIB_FAST)

# Floorplan
# The die is 303.2 um of partitions and spine plus a strip of 3.456 um at each PHY edge for the PHY lane
# ports' buffers (3.456 um is twice 1.728 um, the common multiple of the site and the M3, M5 and M7 pitches,
# so that the partitions stay on the tracks).
export DIE_AREA = 0 0 310.112 734.56
# The core stands 1 um clear of the south and north edges, where the ports on M5 would otherwise
# take the vias of the first supply rail.
export CORE_AREA = 0.540 1.080 309.528 733.320
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
# The top's own flops become scan flops before placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_insert.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Timing-driven global placement stalled in its repair of the long spine nets (over 25 minutes in one
# call), so placement follows the regions and wire length, and timing is repaired after it.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement inflated the cells by 125% and could not fit a station 1 strip of 24 um
# around them (GPL-0305, overflow held at 0.14 in station1_ch2).
export GPL_ROUTABILITY_DRIVEN = 0

# The stock report after each stage took over 25 minutes at this size; flow/dgb_top/report_timing.tcl reports instead.
export SKIP_REPORT_METRICS = 1
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/buffer_ports.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/clear_partitions.tcl

# Repair keeps slew 40% and capacitance 20% under the library's limits. On sign-off's extracted wires, 641
# pins at SS read up to 502 ps of slew against 320 ps after repair on global-route parasitics, most of them
# register inputs at the end of a station-to-station spine wire (runs/top_route_08.rst). With a margin of
# 20%, 100 pins still read up to 412 ps (1.6 times the 256 ps that repair aimed at), most of them INVx1
# after a station register's QN that drives a DFI output port 50 to 73 um away in the band, or the next
# station's register 87 um down the spine (runs/top_route_10.rst). 40% aims at 192 ps.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Setup repair after placement works on all violating endpoints. With the stations' and router's regions
# in place, about 120 endpoints fail before repair; with thousands, repair of all had made no visible
# progress in 15 minutes.
export TNS_END_PERCENT = 100

# Clock tree: port budgets follow the tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# Hold is repaired after the tree with a margin of 20 ps, and again on global-route parasitics with 25 ps
# (global_route.tcl). With 15 ps after the tree alone, hold read +3.7 ps after the tree, -13.9 ps at global
# route and -16.6 ps in sign-off (runs/top_route_10.rst). With 10 ps at global route, hold read +9.6 ps there
# and -11.0 ps at FF in sign-off on 19 sideband inputs into the station 1 skid buffers, and -6.8 ps across
# the boundary in flat timing (runs/top_route_11.rst): the extracted layout lost 20.6 ps against the global
# route's estimate.
export HOLD_SLACK_MARGIN = 20
export TOP_GRT_HOLD_MARGIN = 25
# Setup is repaired at global route with a margin of 30 ps. Sign-off's extracted layout read 35.2 ps worse
# than the route's estimate on station-to-station read data, 16.0 ps on the router links and 20.4 ps at a
# sideband output behind a BUFx2, where repair had ended at +2.0 ps (runs/top_route_12.rst).
export TOP_GRT_SETUP_MARGIN = 30
# Share of nets, by worst slack, that the global route assigns to layers by resistance (global_route.tcl)
export TOP_GRT_CRITICAL_PERCENT = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
