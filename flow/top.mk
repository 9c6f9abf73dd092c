# dgb_top through OpenROAD-flow-scripts into build/dgb_top.
# Each stage has a stamp holding the checksums of its inputs. The stamp is rewritten only when
# a checksum changes, so a stage reruns when the content of its inputs changes, not their dates.

FLOW_HOME ?= /opt/orfs/flow
TOP_DIR := build/dgb_top
TOP_WORK := $(abspath $(TOP_DIR))
TOP_RESULTS := $(TOP_WORK)/results/asap7/dgb_top/base
TOP_STAMPS := $(TOP_DIR)/stamps
# Threads of the top's flow. The value is part of every stage's stamp, so that another one reruns the top
# from synthesis; that holds for targets that build the top first, such as make top-eco, too.
TOP_CORES ?= 4

# Partition views and RTL; make can be given others while the partition or the RTL is not ready.
# Once the partition has views it enters synthesis as its Liberty cell, and only the RTL files that the
# top itself uses are read; before that, synthesis reads the partition's RTL as a black box.
CHANNEL_VIEWS ?= $(abspath build/dgb_channel/views)
TOP_VERILOG_FILES ?= $(shell python3 scripts/top_rtl_files.py $(if $(wildcard $(CHANNEL_VIEWS)/dgb_channel_slow.lib),--partition-views))
TOP_CHANNEL_VIEWS = $(CHANNEL_VIEWS)/dgb_channel.lef $(CHANNEL_VIEWS)/dgb_channel_slow.lib $(CHANNEL_VIEWS)/dgb_channel_fast.lib

# Without the partition's views, synthesis reads the partition's RTL as a black box, and that RTL
# names the retry RAM, which then needs its Liberty cell.
TOP_BLACK_BOX_LIBS := $(if $(wildcard $(CHANNEL_VIEWS)/dgb_channel_slow.lib),,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib)

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/dgb_top/config.mk) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	CHANNEL_VIEWS=$(CHANNEL_VIEWS) TOP_VERILOG_FILES="$(abspath $(TOP_VERILOG_FILES))" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" $(if $(TOP_BLACK_BOX_LIBS),ADDITIONAL_LIBS=$(TOP_BLACK_BOX_LIBS))

TOP_SDC := $(sort $(wildcard constraints/dgb_top/*.sdc))
TOP_SYNTH_INPUTS = $(TOP_VERILOG_FILES) scripts/top_rtl_files.py flow/dgb_top/config.mk $(TOP_SDC) $(wildcard $(CHANNEL_VIEWS)/dgb_channel_slow.lib) \
	flow/dgb_top/synth_canonicalize.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/synth.v flow/dgb_top/config.mk $(TOP_SDC) $(TOP_CHANNEL_VIEWS) \
	flow/dgb_top/floorplan.tcl flow/dgb_top/floorplan_lib.tcl flow/dgb_top/pdn.tcl flow/dgb_top/post_pdn.tcl \
	flow/dgb_top/scan_insert.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha flow/dgb_top/config.mk flow/dgb_top/buffer_ports.tcl \
	flow/dgb_top/post_global_place.tcl flow/dgb_top/scan_stitch.tcl flow/dgb_top/port_cells.tcl \
	flow/dgb_top/release_regions.tcl flow/dgb_top/clear_partitions.tcl flow/dgb_top/place_repair.tcl \
	flow/dgb_top/reset_tree.tcl

include flow/dgb_top/cts.mk
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.sha flow/dgb_top/config.mk flow/dgb_top/cts.mk flow/dgb_top/pre_cts.tcl \
	flow/dgb_top/post_cts.tcl flow/dgb_top/hold_cells.tcl flow/dgb_top/clock_trunk.tcl flow/dgb_top/clone_gates.tcl \
	$(CHANNEL_VIEWS)/insertion_slow.txt $(CHANNEL_VIEWS)/insertion_fast.txt
include flow/dgb_top/route.mk
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/cts.sha flow/dgb_top/config.mk flow/dgb_top/route.mk flow/dgb_top/global_route.tcl \
	flow/dgb_top/clock_trunk.tcl flow/dgb_top/hold_cells.tcl \
	$(CHANNEL_VIEWS)/dgb_channel.gds flow/dgb_top/pre_final_report.tcl

# Checksums of the named files and of the settings that reach the flow
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(TOP_DONT_USE) $(TOP_CORES)$(if $(TOP_BLACK_BOX_LIBS), $(TOP_BLACK_BOX_LIBS))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-signoff top-congestion top-check-floorplan
.PHONY: top-early top-clean top-image top-image-routed top-image-eco top-route-check FORCE

$(TOP_STAMPS)/synth.sha: FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.sha: $(TOP_DIR)/synth.v FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.sha FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha FORCE
	$(call top_stamp,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/cts.sha FORCE
	$(call top_stamp,$(TOP_ROUTE_INPUTS))

# Synthesis, with the partitions as black boxes
$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.sha
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_ORFS) do-yosys-canonicalize do-yosys $(if $(TOP_BLACK_BOX_LIBS),,do-1_synth)
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# Partitions, ports, station regions, taps and power grid
$(TOP_DIR)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	rm -f $(TOP_RESULTS)/2_*
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement of the top's own cells with setup repair (flow/dgb_top/place_repair.tcl), then timing at both corners
$(TOP_DIR)/placed.odb: $(TOP_STAMPS)/place.sha $(TOP_DIR)/floorplan.odb
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-place
	$(TOP_ORFS) RUN_SCRIPT=$(abspath flow/dgb_top/place_repair.tcl) RUN_LOG_NAME_STEM=3_6_place_repair_timing run
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/placed.sdc
	$(TOP_ORFS) DGB_REPORT_ODB=3_6_place_repair_timing.odb DGB_REPORT_SDC=3_place.sdc \
		DGB_REPORT_OUT=$(TOP_WORK)/placed_timing.rpt RUN_SCRIPT=$(abspath flow/dgb_top/report_timing.tcl) \
		RUN_LOG_NAME_STEM=3_7_timing run

# Clock tree from the repaired placement, then timing with propagated clocks. The stock tree step reads
# 3_place.odb, which is the placement before its setup repair.
TOP_REPORT = $(TOP_ORFS) DGB_REPORT_TREE=1 RUN_SCRIPT=$(abspath flow/dgb_top/report_timing.tcl)
$(TOP_DIR)/cts.odb: $(TOP_STAMPS)/cts.sha $(TOP_DIR)/placed.odb
	rm -f $(TOP_RESULTS)/4_*
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) $(TOP_CTS_SETTINGS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	$(TOP_REPORT) DGB_REPORT_ODB=4_cts.odb DGB_REPORT_SDC=4_cts.sdc DGB_REPORT_OUT=$(TOP_WORK)/cts_timing.rpt \
		RUN_LOG_NAME_STEM=4_2_timing run

# Global route that keeps its overflow (flow/dgb_top/global_route.tcl), then timing on its parasitics
$(TOP_DIR)/grt.odb: $(TOP_STAMPS)/route.sha $(TOP_DIR)/cts.odb
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) $(TOP_ROUTE_SETTINGS) RUN_SCRIPT=$(abspath flow/dgb_top/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt run
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	$(TOP_REPORT) DGB_REPORT_ODB=5_1_grt.odb DGB_REPORT_SDC=5_1_grt.sdc DGB_REPORT_OUT=$(TOP_WORK)/grt_timing.rpt \
		RUN_LOG_NAME_STEM=5_0_timing run

# Last detailed routing iteration, counted from 0. A first pass of the whole flow may stop early and keep
# its violations (1 ends after two iterations, over three hours here); antenna repair, which routes again,
# and the timing ECO then wait for a full route.
TOP_ROUTE_ITERATIONS ?= 64
# Threads of detailed routing, and the number of glibc heaps (arenas) that the router's threads share. With
# the default of eight heaps a core, the top's router held 354 heaps of 64 MB (23.1 GB) in its first
# iteration on 8 threads. With 14 threads and 14 heaps that iteration took 43 min instead of 1 h 41 min,
# with the same 17,709 violations, at 41.2 GB peak instead of 39.6 GB (runs/top_route_06.rst).
TOP_DETAIL_CORES ?= 14
TOP_DETAIL_ARENAS ?= 14
TOP_DETAIL_SETTINGS = DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) NUM_CORES=$(TOP_DETAIL_CORES) \
	$(if $(filter 64,$(TOP_ROUTE_ITERATIONS)),,SKIP_ANTENNA_REPAIR_POST_DRT=1)
TOP_DETAIL_ENV = env MALLOC_ARENA_MAX=$(TOP_DETAIL_ARENAS)

# Timing ECO on the routed database (flow/dgb_top/timing_eco.tcl): LVT twins on paths below the setup
# margin, stronger slew drivers and hold delay cells, with only the resized and added cells legalized. Their
# nets, and the nets that the full route left with violations, are then routed with every other wire held
# (flow/dgb_top/held_route.py), so that the router does not route the whole die again: on the routed top of
# runs/top_route_10.rst, the full router's ECO route restarted after DRT-1231 and ended with 132 violations,
# most of them clock tree nets against the rails (runs/top_eco_01.rst). TOP_TIMING_ECO=0 takes the full
# route to its GDS without it.
TOP_TIMING_ECO ?= 1
TOP_ECO_SETUP_MARGIN ?= 30
TOP_ECO_SLEW_LIMIT ?= 320
TOP_ECO_SETTINGS = TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) \
	DGB_ECO_ROUTE_DRC=$(TOP_WORK)/reports/asap7/dgb_top/base/5_route_drc.rpt

$(TOP_STAMPS)/detail.sha: $(TOP_STAMPS)/route.sha FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(TOP_STAMPS)/route.sha && echo '$(TOP_DETAIL_SETTINGS) $(TOP_DETAIL_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# Detailed route, fill and the routed database with its extracted parasitics
$(TOP_DIR)/routed.odb: $(TOP_STAMPS)/detail.sha $(TOP_DIR)/grt.odb
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_DETAIL_ENV) $(TOP_ORFS) $(TOP_ROUTE_SETTINGS) $(TOP_DETAIL_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
		do-6_final.sdc do-6_report
	cp $(TOP_RESULTS)/6_final.odb $@

# Timing ECO on the routed database (flow/dgb_top/timing_eco.tcl), then the final report and the GDS with the
# partitions' GDS merged in, in a flow variant of their own
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/dgb_top/timing_eco
TOP_ECO_INPUTS = $(TOP_STAMPS)/detail.sha flow/dgb_top/timing_eco.tcl flow/dgb_top/held_route.py \
	flow/dgb_top/held_check.tcl flow/dgb_top/report_timing.tcl
# Most rounds of the held route, each a route of the listed nets and a check of its result
TOP_HELD_ROUNDS ?= 6

$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/detail.sha FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(TOP_ECO_INPUTS) && echo '$(TOP_DONT_USE) $(TOP_CORES) TOP_TIMING_ECO=$(TOP_TIMING_ECO) $(TOP_ECO_SETTINGS) TOP_HELD_ROUNDS=$(TOP_HELD_ROUNDS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(TOP_DIR)/final.odb: $(TOP_STAMPS)/eco.sha $(TOP_DIR)/routed.odb
ifneq ($(TOP_ROUTE_ITERATIONS)/$(TOP_TIMING_ECO),64/1)
	$(TOP_ORFS) $(TOP_ROUTE_SETTINGS) do-gds
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
else
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_in.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_eco_in.spef
	$(TOP_ORFS) DGB_REPORT_ODB=6_final.odb DGB_REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
		DGB_REPORT_OUT=$(TOP_WORK)/routed_timing.rpt RUN_SCRIPT=$(abspath flow/dgb_top/report_timing.tcl) \
		RUN_LOG_NAME_STEM=6_0_timing run
	$(TOP_ORFS) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS) FLOW_VARIANT=timing_eco \
		RUN_SCRIPT=$(abspath flow/dgb_top/timing_eco.tcl) RUN_LOG_NAME_STEM=6_0_timing_eco run
	$(call top_held_route,$(TOP_ECO_RESULTS),$(TOP_WORK)/reports/asap7/dgb_top/timing_eco,$(TOP_WORK)/logs/asap7/dgb_top/timing_eco)
	$(TOP_ORFS) $(TOP_ROUTE_SETTINGS) FLOW_VARIANT=timing_eco do-6_report do-gds
	$(TOP_ORFS) FLOW_VARIANT=timing_eco DGB_REPORT_ODB=6_final.odb DGB_REPORT_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
		DGB_REPORT_OUT=$(TOP_WORK)/eco_timing.rpt RUN_SCRIPT=$(abspath flow/dgb_top/report_timing.tcl) \
		RUN_LOG_NAME_STEM=6_2_timing run
	cp $(TOP_ECO_RESULTS)/6_final.odb $@
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
endif

# Routing of an ECO's nets with every other wire held, in rounds that each end with sign-off's checker on the
# result: 6_eco_edit.odb and 6_eco_nets.txt of the results folder $(1) into its 6_1_fill.odb, the router's and
# checker's reports into $(2) and the log into $(3)
define top_held_route
	mkdir -p $(2) $(3)
	env DGB_HELD_IN=$(1)/6_eco_edit.odb DGB_HELD_NETS=$(1)/6_eco_nets.txt DGB_HELD_OUT=$(1)/6_1_fill.odb \
	  DGB_HELD_REPORTS=$(2) DGB_HELD_ROUNDS=$(TOP_HELD_ROUNDS) \
	  NUM_CORES=$(TOP_DETAIL_CORES) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  openroad -python -no_init -no_splash -threads $(TOP_DETAIL_CORES) $(abspath flow/dgb_top/held_route.py) \
	  > $(3)/6_0_held_route.log 2>&1 || { grep 'FLW-096\|rror' $(3)/6_0_held_route.log | tail -20; exit 1; }
	grep 'FLW-096[07]\|FLW-0965' $(3)/6_0_held_route.log
endef

# Design rule check of the nets that the timing ECO routed, in the final database, with the checker that
# sign-off's routing item runs (flow/dgb_top/held_check.tcl); fails on any marker on those nets
TOP_ROUTE_CHECK_DB ?= $(TOP_DIR)/final.odb
TOP_ROUTE_CHECK_NETS ?= $(TOP_WORK)/reports/asap7/dgb_top/timing_eco/held_nets.txt
TOP_ROUTE_CHECK_WORK ?= build/verif/route_check
top-route-check:
	mkdir -p $(TOP_ROUTE_CHECK_WORK)
	DGB_HELD_OUT=$(TOP_ROUTE_CHECK_DB) DGB_HELD_NETS=$(TOP_ROUTE_CHECK_NETS) DGB_HELD_CHECK=$(TOP_ROUTE_CHECK_WORK)/check.rpt \
	  DGB_HELD_MARKER_NETS=$(TOP_ROUTE_CHECK_WORK)/marker_nets.txt \
	  openroad -no_init -no_splash -threads 8 -exit flow/dgb_top/held_check.tcl > $(TOP_ROUTE_CHECK_WORK)/check.log 2>&1 \
	  || { grep 'FLW-09\|rror' $(TOP_ROUTE_CHECK_WORK)/check.log; exit 1; }
	grep 'FLW-0965' $(TOP_ROUTE_CHECK_WORK)/check.log
	count=$$(sed -n 's/^HELD_CHECK //p' $(TOP_ROUTE_CHECK_WORK)/check.log); \
	  [ -n "$$count" ] || { echo "top-route-check: no HELD_CHECK line"; exit 1; }; \
	  if [ "$$count" -eq 0 ]; then echo "top-route-check: PASS"; else echo "top-route-check: FAIL, $$count markers on the ECO's nets"; exit 1; fi

top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/routed.odb
top-final: $(TOP_DIR)/final.odb

# Full sign-off of the routed top; SIGNOFF_FLAGS=--record renews runs/signoff.csv
top-signoff: $(TOP_DIR)/final.odb
	signoff run signoff/dgb_top.toml $(SIGNOFF_FLAGS) --out build/signoff/dgb_top

# Picture of the placement density for the run records
top-image: $(TOP_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen DGB_IMAGE_DB=$(TOP_DIR)/placed.odb DGB_IMAGE_OUT=runs/img/top_place.png \
	  DGB_IMAGE_DENSITY=1 openroad -gui -no_init -no_splash -exit flow/dgb_top/layout_image.tcl

# Picture of the routed top's wires
top-image-routed: $(TOP_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen DGB_IMAGE_DB=$(TOP_DIR)/final.odb DGB_IMAGE_OUT=runs/img/top_route.png \
	  DGB_IMAGE_ROUTING=1 openroad -gui -no_init -no_splash -exit flow/dgb_top/layout_image.tcl

# Picture of the nets that the timing ECO routed, in a window of the routed top (TOP_IMAGE_AREA, in um)
TOP_IMAGE_AREA ?= 78 50 96 115
TOP_IMAGE_OUT ?= runs/img/top_eco.png
top-image-eco: $(TOP_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen DGB_IMAGE_DB=$(TOP_DIR)/final.odb DGB_IMAGE_OUT=$(TOP_IMAGE_OUT) \
	  DGB_IMAGE_ROUTING=1 DGB_IMAGE_AREA="$(TOP_IMAGE_AREA)" DGB_IMAGE_HIGHLIGHT=$(TOP_ECO_RESULTS)/6_eco_nets.txt \
	  openroad -gui -no_init -no_splash -exit flow/dgb_top/layout_image.tcl

# Global route of the placed top, to read the congestion of the spine and the DFI band
top-congestion: $(TOP_DIR)/placed.odb
	$(TOP_ORFS) RUN_SCRIPT=$(abspath flow/dgb_top/global_route_probe.tcl) RUN_LOG_NAME_STEM=5_0_congestion_probe run

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/placed.odb

# Floorplan targets held on the placed top
top-check-floorplan: $(TOP_DIR)/placed.odb
	DGB_CHECK_DB=$(TOP_DIR)/placed.odb openroad -exit -no_init -threads $(TOP_CORES) -no_splash scripts/check_top_floorplan.tcl

top-early: $(TOP_DIR)/placed.odb
	signoff run signoff/dgb_top.toml --early $(TOP_DIR)/placed.odb --out build/signoff/dgb_top.early

top-clean:
	rm -rf $(TOP_DIR)

FORCE:
