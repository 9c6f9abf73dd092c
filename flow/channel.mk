# Channel partition dgb_channel through OpenROAD-flow-scripts into build/dgb_channel.
# Each stage runs again only when the content of its inputs or its command changes (scripts/flow_stage.sh).

export FLOW_HOME ?= /opt/orfs/flow
CHANNEL_WORK := build/dgb_channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/asap7/dgb_channel/base
CHANNEL_STAMPS := $(CHANNEL_WORK)/stamps
CHANNEL_CHECKS := $(CHANNEL_WORK)/checks

# DONT_USE_CELLS must come from the command line: the platform's config overwrites a design's value.
# DFFHQx4 has no scan twin.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
CHANNEL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/dgb_channel/config.mk) \
  WORK_HOME=$(abspath $(CHANNEL_WORK)) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(CHANNEL_DONT_USE)'
CHANNEL_STAGE = scripts/flow_stage.sh $(CHANNEL_STAMPS)
CHANNEL_OPENROAD = openroad -no_init -no_splash -threads 8 -exit

CHANNEL_RTL = rtl/dgb_pkg.sv $(sort $(wildcard rtl/dgb_channel.sv rtl/dgb_regs.sv rtl/dgb_rd_*.sv \
  rtl/dgb_wr_*.sv rtl/dgb_retry_*.sv rtl/dgb_clock_gate.sv))
CHANNEL_SDC = $(sort $(wildcard constraints/dgb_channel/*.sdc))
CHANNEL_COMMON = flow/dgb_channel/config.mk scripts/flow_stage.sh

.PHONY: channel-synth channel-floorplan channel-gplace channel-place channel-cts channel-grt
.PHONY: channel-route channel-finish channel-eco channel-eco-steps channel-views channel-signoff channel-route-image
.PHONY: channel-report channel-ci channel-check-floorplan channel-early channel-image

# Stages, each saving its database under $(CHANNEL_RESULTS)
channel-synth:
	$(CHANNEL_STAGE) synth $(CHANNEL_RESULTS)/1_synth.odb - \
	  $(CHANNEL_COMMON) $(CHANNEL_RTL) $(CHANNEL_SDC) -- \
	  $(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth

channel-floorplan: channel-synth
	$(CHANNEL_STAGE) floorplan $(CHANNEL_RESULTS)/2_floorplan.odb synth \
	  $(CHANNEL_COMMON) $(addprefix flow/dgb_channel/,pins.tcl floorplan.tcl scan_insert.tcl tapcell.tcl pdn.tcl) -- \
	  $(CHANNEL_ORFS) do-floorplan

channel-gplace: channel-floorplan
	$(CHANNEL_STAGE) gplace $(CHANNEL_RESULTS)/3_3_place_gp.odb floorplan \
	  $(CHANNEL_COMMON) flow/dgb_channel/scan_stitch.tcl -- \
	  $(CHANNEL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

channel-place: channel-gplace
	$(CHANNEL_STAGE) place $(CHANNEL_RESULTS)/3_place.odb gplace \
	  $(CHANNEL_COMMON) -- \
	  $(CHANNEL_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

channel-cts: channel-place
	$(CHANNEL_STAGE) cts $(CHANNEL_RESULTS)/4_cts.odb place \
	  $(CHANNEL_COMMON) flow/dgb_channel/pre_cts.tcl flow/dgb_channel/post_cts.tcl -- \
	  $(CHANNEL_ORFS) do-cts

channel-grt: channel-cts
	$(CHANNEL_STAGE) grt $(CHANNEL_RESULTS)/5_1_grt.odb cts \
	  $(CHANNEL_COMMON) -- \
	  $(CHANNEL_ORFS) do-5_1_grt

channel-route: channel-grt
	$(CHANNEL_STAGE) route $(CHANNEL_RESULTS)/5_route.odb grt \
	  $(CHANNEL_COMMON) -- \
	  $(CHANNEL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

channel-finish: channel-route
	$(CHANNEL_STAGE) finish $(CHANNEL_RESULTS)/6_final.gds route \
	  $(CHANNEL_COMMON) -- \
	  $(CHANNEL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Late fixes on the routed database, then its final report and GDS, in a flow variant of their own
CHANNEL_FINAL := $(CHANNEL_WORK)/results/asap7/dgb_channel/timing_eco
channel-eco: channel-finish
	$(CHANNEL_STAGE) eco $(CHANNEL_FINAL)/6_final.gds finish \
	  $(CHANNEL_COMMON) flow/dgb_channel/timing_eco.tcl -- \
	  $(MAKE) --no-print-directory channel-eco-steps

# The steps of channel-eco, which runs them only when its inputs change
channel-eco-steps:
	mkdir -p $(CHANNEL_FINAL)
	cp $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_FINAL)/6_eco_in.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(CHANNEL_FINAL)/6_eco_in.sdc
	$(CHANNEL_ORFS) FLOW_VARIANT=timing_eco RUN_SCRIPT=$(abspath flow/dgb_channel/timing_eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_timing_eco run
	$(CHANNEL_ORFS) FLOW_VARIANT=timing_eco do-6_report do-gds

# Views for the top from the final partition, one corner a session
CHANNEL_VIEWS := $(abspath $(CHANNEL_WORK)/views)
CHANNEL_FINAL_DB := $(CHANNEL_FINAL)
channel-views: channel-eco
	$(CHANNEL_STAGE) views $(CHANNEL_VIEWS)/dgb_channel_fast.lib eco \
	  $(CHANNEL_COMMON) flow/dgb_channel/views.tcl constraints/dgb_channel/views.sdc -- \
	  bash -c 'mkdir -p $(CHANNEL_VIEWS) && cp $(CHANNEL_FINAL_DB)/6_final.gds $(CHANNEL_VIEWS)/dgb_channel.gds && \
	  for corner in slow typ fast; do \
	    CHANNEL_VIEW_CORNER=$$corner CHANNEL_VIEWS=$(CHANNEL_VIEWS) CHANNEL_VIEW_DB=$(CHANNEL_FINAL_DB)/6_final.odb \
	    CHANNEL_VIEW_SDC=constraints/dgb_channel/views.sdc CHANNEL_VIEW_SPEF=$(CHANNEL_FINAL_DB)/6_final.spef \
	    $(CHANNEL_OPENROAD) flow/dgb_channel/views.tcl || exit 1; done'

# Full sign-off of the routed partition; SIGNOFF_FLAGS=--record renews runs/signoff.csv
channel-signoff: channel-eco
	signoff run signoff/dgb_channel.toml $(SIGNOFF_FLAGS) --out build/signoff/dgb_channel

# Placed timing at the slow corner and size, in both modes
channel-report: channel-place
	mkdir -p $(CHANNEL_CHECKS)
	for mode in func shift; do \
	  CHANNEL_DB=$(CHANNEL_RESULTS)/3_place.odb CHANNEL_MODE_SDC=constraints/dgb_channel/$$mode.sdc \
	    $(CHANNEL_OPENROAD) scripts/channel_report.tcl > $(CHANNEL_CHECKS)/place_$$mode.rpt || exit 1; \
	done
	grep -h "^cells\|^cell area\|^setup\|^hold" $(CHANNEL_CHECKS)/place_func.rpt

# CI: through global placement, then the constraints in both modes, the macros and the supplies
# of the placed database, which is kept as ci/placed.odb for the checks below and signoff's early run
channel-ci: channel-gplace
	mkdir -p $(CHANNEL_WORK)/ci
	cp $(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_WORK)/ci/placed.odb
	for mode in func shift; do \
	  CHANNEL_DB=$(CHANNEL_WORK)/ci/placed.odb CHANNEL_MODE_SDC=constraints/dgb_channel/$$mode.sdc \
	    $(CHANNEL_OPENROAD) scripts/channel_ci_check.tcl || exit 1; \
	done

# Floorplan and scan targets, on the CI database unless another is named
CHANNEL_CHECK_DB ?= $(CHANNEL_WORK)/ci/placed.odb
channel-check-floorplan:
	CHANNEL_DB=$(CHANNEL_CHECK_DB) CHANNEL_CONFIG=flow/dgb_channel/config.mk \
	  $(CHANNEL_OPENROAD) scripts/check_floorplan.tcl

# signoff's early checks on a placed database
CHANNEL_EARLY_DB ?= $(CHANNEL_WORK)/ci/placed.odb
channel-early:
	signoff run signoff/dgb_channel.toml --early $(CHANNEL_EARLY_DB) --out $(CHANNEL_WORK)/signoff_early

# Picture of the placed partition for the run records
channel-image: channel-place
	mkdir -p $(CHANNEL_CHECKS) runs/img
	CHANNEL_DB=$(CHANNEL_RESULTS)/3_place.odb CHANNEL_BOXES=$(CHANNEL_CHECKS)/3_place.boxes \
	  $(CHANNEL_OPENROAD) scripts/layout_boxes.tcl
	klayout -b -rd boxes_file=$(CHANNEL_CHECKS)/3_place.boxes -rd png_file=runs/img/dgb_channel_place.png \
	  -rd width=400 -r scripts/layout_image.py

# Picture of the routed partition for the run records, from the flow's own final image
channel-route-image: channel-finish
	mkdir -p runs/img
	convert $(CHANNEL_WORK)/reports/asap7/dgb_channel/base/final_routing.webp.png -resize 280x -colors 64 runs/img/dgb_channel_route.png
