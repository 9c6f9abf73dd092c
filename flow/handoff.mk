# Hand-off views of both levels for chip integration, in build/handoff/<level>.
# A view stage runs again only when the content of its inputs or its command changes (scripts/flow_stage.sh).

HANDOFF := build/handoff
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORES ?= 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_CORES) -exit
HANDOFF_STAGE = scripts/flow_stage.sh $(HANDOFF_STAMPS)
HANDOFF_CORNERS := slow typ fast
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sources: the frozen partition after its timing ECO and the routed top with sign-off's extraction and
# layout netlist. Point these at the ECO'd databases to hand those over.
HANDOFF_CHANNEL_DB ?= build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.odb
HANDOFF_CHANNEL_GDS ?= $(HANDOFF_CHANNEL_DB:.odb=.gds)
HANDOFF_CHANNEL_NETLIST ?= $(HANDOFF_CHANNEL_DB:.odb=.v)
HANDOFF_CHANNEL_VIEWS ?= build/dgb_channel/views
HANDOFF_CHANNEL_LEF ?= $(HANDOFF_CHANNEL_VIEWS)/dgb_channel.lef
HANDOFF_CHANNEL_PARASITICS ?= build/signoff/dgb_channel/parasitics
HANDOFF_TOP_DB ?= build/dgb_top/final.odb
HANDOFF_TOP_GDS ?= build/dgb_top/final.gds
HANDOFF_TOP_SIGNOFF ?= build/signoff/dgb_top
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_SIGNOFF)/layout/final.v
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_TOP_SIGNOFF)/parasitics

# Root of the constraints that the mode SDCs are written from: the checkout, or a copy of the constraints that
# the databases were built with
HANDOFF_SDC_ROOT ?= .

HANDOFF_SOURCES = $(HANDOFF_CHANNEL_DB) $(HANDOFF_CHANNEL_GDS) $(HANDOFF_CHANNEL_NETLIST) $(HANDOFF_CHANNEL_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHANNEL_VIEWS)/dgb_channel_$(corner).lib) \
  $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) \
  $(foreach mode,func shift,$(HANDOFF_SDC_ROOT)/constraints/dgb_channel/$(mode).sdc $(HANDOFF_SDC_ROOT)/constraints/dgb_top/$(mode).sdc)

HANDOFF_CHANNEL_OUT := $(HANDOFF)/dgb_channel
HANDOFF_TOP_OUT := $(HANDOFF)/dgb_top
HANDOFF_CHANNEL_SDC_PARTS = $(sort $(wildcard $(HANDOFF_SDC_ROOT)/constraints/dgb_channel/*.sdc))
HANDOFF_TOP_SDC_PARTS = $(sort $(wildcard $(HANDOFF_SDC_ROOT)/constraints/dgb_top/*.sdc))

# Source of a view, for the manifest
handoff_note = echo '$(2)' > $(HANDOFF_LOGS)/$(1).source

.PHONY: handoff handoff-views handoff-channel handoff-top handoff-report

# Sources first, then the views, then their check and the manifest
handoff:
	bash scripts/handoff_check.sh sources $(HANDOFF_SOURCES)
	$(MAKE) --no-print-directory handoff-views
	bash scripts/handoff_check.sh views $(HANDOFF)

handoff-views: handoff-channel handoff-top

# Partition: layout views and timing views as its own flow wrote them, parasitics and netlist, and the modes
handoff-channel:
	mkdir -p $(HANDOFF_CHANNEL_OUT) $(HANDOFF_LOGS)
	cp $(HANDOFF_CHANNEL_GDS) $(HANDOFF_CHANNEL_OUT)/dgb_channel.gds
	$(call handoff_note,dgb_channel.gds,$(HANDOFF_CHANNEL_GDS))
	cp $(HANDOFF_CHANNEL_LEF) $(HANDOFF_CHANNEL_OUT)/dgb_channel.lef
	$(call handoff_note,dgb_channel.lef,$(HANDOFF_CHANNEL_LEF) (flow/dgb_channel/views.tcl))
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_CHANNEL_VIEWS)/dgb_channel_$$corner.lib $(HANDOFF_CHANNEL_OUT)/dgb_channel_$$corner.lib && \
	  echo "$(HANDOFF_CHANNEL_VIEWS)/dgb_channel_$$corner.lib (flow/dgb_channel/views.tcl)" \
	    > $(HANDOFF_LOGS)/dgb_channel_$$corner.lib.source || exit 1; \
	done
	$(HANDOFF_STAGE) channel_layout $(HANDOFF_CHANNEL_OUT)/dgb_channel_fast.spef - \
	  $(HANDOFF_CHANNEL_DB) $(HANDOFF_CHANNEL_NETLIST) $(wildcard $(HANDOFF_CHANNEL_PARASITICS)/*.spef) \
	  scripts/handoff_layout.sh scripts/handoff_extract.tcl -- \
	  env HANDOFF_CORES=$(HANDOFF_CORES) bash scripts/handoff_layout.sh dgb_channel $(HANDOFF_CHANNEL_DB) \
	    $(HANDOFF_CHANNEL_PARASITICS) $(HANDOFF_CHANNEL_NETLIST) $(HANDOFF_CHANNEL_OUT) $(HANDOFF_LOGS)
	for mode in func shift; do \
	  $(HANDOFF_STAGE) channel_sdc_$$mode $(HANDOFF_CHANNEL_OUT)/dgb_channel_$$mode.sdc channel_layout \
	    $(HANDOFF_CHANNEL_DB) $(HANDOFF_CHANNEL_SDC_PARTS) scripts/handoff_timing.tcl -- \
	    bash -c "cd $(HANDOFF_SDC_ROOT) && HANDOFF_CORNER=slow HANDOFF_DB=$(abspath $(HANDOFF_CHANNEL_DB)) \
	      HANDOFF_SPEF=$(abspath $(HANDOFF_CHANNEL_OUT))/dgb_channel_slow.spef \
	      HANDOFF_LIBS=$(HANDOFF_KIT_LIBS)/fakeregfile_64x64.lib HANDOFF_SDC=constraints/dgb_channel/$$mode.sdc \
	      HANDOFF_SDC_OUT=$(abspath $(HANDOFF_CHANNEL_OUT))/dgb_channel_$$mode.sdc \
	      $(HANDOFF_OPENROAD) $(abspath scripts/handoff_timing.tcl) > $(abspath $(HANDOFF_LOGS))/dgb_channel_sdc_$$mode.log 2>&1" \
	  || exit 1; \
	  echo "$(HANDOFF_SDC_ROOT)/constraints/dgb_channel/$$mode.sdc as read on $(HANDOFF_CHANNEL_DB) at the slow corner (scripts/handoff_timing.tcl)" \
	    > $(HANDOFF_LOGS)/dgb_channel_$$mode.sdc.source; \
	done

# Top: GDS with the partitions merged, sign-off's parasitics and netlist, the abstract and a timing view per
# corner (flow/dgb_top/views.tcl, one corner a session), and the modes
handoff-top:
	mkdir -p $(HANDOFF_TOP_OUT) $(HANDOFF_LOGS)
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_OUT)/dgb_top.gds
	$(call handoff_note,dgb_top.gds,$(HANDOFF_TOP_GDS))
	$(HANDOFF_STAGE) top_layout $(HANDOFF_TOP_OUT)/dgb_top_fast.spef - \
	  $(HANDOFF_TOP_DB) $(wildcard $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_PARASITICS)/*.spef) \
	  scripts/handoff_layout.sh scripts/handoff_extract.tcl -- \
	  env HANDOFF_CORES=$(HANDOFF_CORES) bash scripts/handoff_layout.sh dgb_top $(HANDOFF_TOP_DB) \
	    $(HANDOFF_TOP_PARASITICS) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_OUT) $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_STAGE) top_views_$$corner $(HANDOFF_TOP_OUT)/dgb_top_$$corner.lib top_layout \
	    $(HANDOFF_TOP_DB) $(HANDOFF_CHANNEL_VIEWS)/dgb_channel_$$corner.lib flow/dgb_top/views.tcl flow/dgb_top/views.sdc -- \
	    env TOP_VIEW_CORNER=$$corner TOP_VIEWS=$(HANDOFF_TOP_OUT) TOP_VIEW_DB=$(HANDOFF_TOP_DB) \
	      TOP_VIEW_CHANNEL_LIB=$(HANDOFF_CHANNEL_VIEWS)/dgb_channel_$$corner.lib TOP_VIEW_SDC=flow/dgb_top/views.sdc \
	      TOP_VIEW_SPEF=$(HANDOFF_TOP_OUT)/dgb_top_$$corner.spef \
	      bash -c "$(HANDOFF_OPENROAD) flow/dgb_top/views.tcl > $(HANDOFF_LOGS)/dgb_top_views_$$corner.log 2>&1" \
	  || exit 1; \
	  echo "flow/dgb_top/views.tcl on $(HANDOFF_TOP_DB) with $(HANDOFF_TOP_OUT)/dgb_top_$$corner.spef" \
	    > $(HANDOFF_LOGS)/dgb_top_$$corner.lib.source; \
	done
	echo "flow/dgb_top/views.tcl on $(HANDOFF_TOP_DB)" > $(HANDOFF_LOGS)/dgb_top.lef.source
	for mode in func shift; do \
	  $(HANDOFF_STAGE) top_sdc_$$mode $(HANDOFF_TOP_OUT)/dgb_top_$$mode.sdc top_layout \
	    $(HANDOFF_TOP_DB) $(HANDOFF_CHANNEL_VIEWS)/dgb_channel_slow.lib $(HANDOFF_TOP_SDC_PARTS) scripts/handoff_timing.tcl -- \
	    bash -c "cd $(HANDOFF_SDC_ROOT) && HANDOFF_CORNER=slow HANDOFF_DB=$(abspath $(HANDOFF_TOP_DB)) \
	      HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_OUT))/dgb_top_slow.spef \
	      HANDOFF_LIBS=$(abspath $(HANDOFF_CHANNEL_VIEWS))/dgb_channel_slow.lib HANDOFF_SDC=constraints/dgb_top/$$mode.sdc \
	      HANDOFF_SDC_OUT=$(abspath $(HANDOFF_TOP_OUT))/dgb_top_$$mode.sdc \
	      $(HANDOFF_OPENROAD) $(abspath scripts/handoff_timing.tcl) > $(abspath $(HANDOFF_LOGS))/dgb_top_sdc_$$mode.log 2>&1" \
	  || exit 1; \
	  echo "$(HANDOFF_SDC_ROOT)/constraints/dgb_top/$$mode.sdc as read on $(HANDOFF_TOP_DB) at the slow corner (scripts/handoff_timing.tcl)" \
	    > $(HANDOFF_LOGS)/dgb_top_$$mode.sdc.source; \
	done

# Placement of every port group and the clock arrival at the registers on its paths, at each corner in the
# functional mode, from the hand-off's own views, for the integration notes
HANDOFF_REPORTS := $(HANDOFF)/reports
handoff-report:
	mkdir -p $(HANDOFF_REPORTS)
	for corner in $(HANDOFF_CORNERS); do \
	  (cd $(HANDOFF_SDC_ROOT) && HANDOFF_CORNER=$$corner HANDOFF_LEVEL=dgb_channel HANDOFF_DB=$(abspath $(HANDOFF_CHANNEL_DB)) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_CHANNEL_OUT))/dgb_channel_$$corner.spef \
	    HANDOFF_LIBS=$(HANDOFF_KIT_LIBS)/fakeregfile_64x64.lib HANDOFF_SDC=constraints/dgb_channel/func.sdc \
	    HANDOFF_SCRIPTS=$(abspath scripts) HANDOFF_REPORT=$(abspath $(HANDOFF_REPORTS))/dgb_channel_clock_$$corner.txt \
	    HANDOFF_PINS=$(abspath $(HANDOFF_REPORTS))/dgb_channel_pins.txt \
	    $(HANDOFF_OPENROAD) $(abspath scripts/handoff_timing.tcl) > $(abspath $(HANDOFF_LOGS))/dgb_channel_report_$$corner.log 2>&1) \
	  || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  (cd $(HANDOFF_SDC_ROOT) && HANDOFF_CORNER=$$corner HANDOFF_LEVEL=dgb_top HANDOFF_DB=$(abspath $(HANDOFF_TOP_DB)) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_OUT))/dgb_top_$$corner.spef \
	    HANDOFF_LIBS=$(abspath $(HANDOFF_CHANNEL_VIEWS))/dgb_channel_$$corner.lib HANDOFF_SDC=constraints/dgb_top/func.sdc \
	    HANDOFF_INSERTION=$(abspath $(HANDOFF_CHANNEL_VIEWS))/insertion_$$corner.txt \
	    HANDOFF_SCRIPTS=$(abspath scripts) HANDOFF_REPORT=$(abspath $(HANDOFF_REPORTS))/dgb_top_clock_$$corner.txt \
	    HANDOFF_PINS=$(abspath $(HANDOFF_REPORTS))/dgb_top_pins.txt \
	    $(HANDOFF_OPENROAD) $(abspath scripts/handoff_timing.tcl) > $(abspath $(HANDOFF_LOGS))/dgb_top_report_$$corner.log 2>&1) \
	  || exit 1; \
	done
	cat $(HANDOFF_REPORTS)/*_pins.txt $(HANDOFF_REPORTS)/*_clock_*.txt

# Hand-off of the delivered design: the partition of the late ECO and the top with it, each with its own
# sign-off run's netlist and parasitics
HANDOFF_ECO_VARS = HANDOFF_CHANNEL_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_CHANNEL_VIEWS=$(ECO_WORK)/views \
	HANDOFF_CHANNEL_PARASITICS=build/signoff/dgb_channel_eco/parasitics HANDOFF_TOP_DB=build/dgb_top_eco/final.odb \
	HANDOFF_TOP_GDS=build/dgb_top_eco/final.gds HANDOFF_TOP_SIGNOFF=build/signoff/dgb_top_eco

.PHONY: handoff-eco handoff-eco-report
handoff-eco:
	$(MAKE) --no-print-directory handoff $(HANDOFF_ECO_VARS)

handoff-eco-report:
	$(MAKE) --no-print-directory handoff-report $(HANDOFF_ECO_VARS)
