# dgb_top with the partition of the late ECO, into build/dgb_top_eco. The closed top keeps its cells, wires,
# pins and outline, and its timing stage runs only when the new views leave more misses than the frozen ones.

# Views of the ECO'd partition, one corner a session, as channel-views writes the frozen ones
CHANNEL_ECO_DB ?= $(ECO_RESULTS)
CHANNEL_ECO_VIEWS ?= $(abspath $(ECO_WORK)/views)
CHANNEL_ECO_VIEWS_AFTER ?= channel-late-eco
TOP_ECO_DIR := build/dgb_top_eco
TOP_ECO_STAMPS := $(TOP_ECO_DIR)/stamps

.PHONY: channel-eco-views top-eco top-eco-steps top-eco-timing-repair top-eco-timing-skip top-eco-signoff
.PHONY: top-eco-flat-timing top-eco-clean

channel-eco-views: $(CHANNEL_ECO_VIEWS_AFTER)
	scripts/flow_stage.sh $(TOP_ECO_STAMPS) channel_views $(CHANNEL_ECO_VIEWS)/dgb_channel_fast.lib - \
	  $(CHANNEL_COMMON) flow/dgb_channel/views.tcl constraints/dgb_channel/views.sdc \
	  $(addprefix $(CHANNEL_ECO_DB)/6_final.,odb spef gds) -- \
	  bash -c 'rm -rf $(CHANNEL_ECO_VIEWS) && mkdir -p $(CHANNEL_ECO_VIEWS) && \
	  cp $(CHANNEL_ECO_DB)/6_final.gds $(CHANNEL_ECO_VIEWS)/dgb_channel.gds && \
	  for corner in slow typ fast; do \
	    CHANNEL_VIEW_CORNER=$$corner CHANNEL_VIEWS=$(CHANNEL_ECO_VIEWS) CHANNEL_VIEW_DB=$(CHANNEL_ECO_DB)/6_final.odb \
	    CHANNEL_VIEW_SDC=constraints/dgb_channel/views.sdc CHANNEL_VIEW_SPEF=$(CHANNEL_ECO_DB)/6_final.spef \
	    openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/dgb_channel/views.tcl || exit 1; done'

# The closed top, which make builds first unless TOP_ECO_FROZEN_TARGET names another target or none
TOP_ECO_START_DB ?= $(TOP_DIR)/final.odb
TOP_ECO_FROZEN_TARGET ?= top-final
TOP_ECO_WORK := $(abspath $(TOP_ECO_DIR))
TOP_ECO_VARIANT ?= eco
RELINK_RESULTS = $(TOP_ECO_WORK)/results/asap7/dgb_top/$(TOP_ECO_VARIANT)

# The top's flow with the partition views given as the argument
top_eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/dgb_top/config.mk) WORK_HOME=$(TOP_ECO_WORK) FLOW_VARIANT=$(TOP_ECO_VARIANT) \
	NUM_CORES=$(TOP_CORES) CHANNEL_VIEWS=$(1) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ECO_REPORT = RUN_SCRIPT=$(abspath flow/dgb_top/report_timing.tcl) DGB_REPORT_ODB=6_eco_in.odb \
	DGB_REPORT_SPEF=$(RELINK_RESULTS)/6_eco_in.spef

RELINK_INPUTS = $(TOP_ECO_START_DB) \
	$(addprefix $(CHANNEL_ECO_VIEWS)/,dgb_channel.lef dgb_channel.gds dgb_channel_slow.lib dgb_channel_fast.lib) \
	$(CHANNEL_VIEWS)/dgb_channel_slow.lib $(CHANNEL_VIEWS)/dgb_channel_fast.lib \
	flow/top_eco.mk flow/dgb_top/config.mk flow/dgb_top/route.mk $(TOP_SDC) \
	flow/dgb_top/relink_partition.tcl flow/dgb_top/relinked_parasitics.tcl flow/dgb_top/report_timing.tcl \
	flow/dgb_top/views_timing_call.awk flow/dgb_top/timing_eco.tcl flow/dgb_top/held_route.py flow/dgb_top/held_check.tcl \
	flow/dgb_top/pre_final_report.tcl \
	scripts/eco_changes.tcl

$(TOP_ECO_STAMPS)/top.sha: channel-eco-views $(TOP_ECO_FROZEN_TARGET) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(RELINK_INPUTS) && echo '$(TOP_DONT_USE) $(TOP_CORES) $(TOP_ROUTE_SETTINGS) $(TOP_DETAIL_CORES) $(TOP_DETAIL_ENV) $(TOP_ECO_VARIANT) TOP_HELD_ROUNDS=$(TOP_HELD_ROUNDS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_STAMPS)/top.sha
	$(MAKE) --no-print-directory top-eco-steps

top-eco: $(TOP_ECO_DIR)/final.odb

# The steps of top-eco, which runs them only when its inputs change
top-eco-steps:
	rm -rf $(RELINK_RESULTS) $(TOP_ECO_DIR)/final.odb $(TOP_ECO_DIR)/final.gds
	mkdir -p $(RELINK_RESULTS)

# Partitions on the new abstract, then the parasitics and constraints of the routed top
	$(call top_eco_orfs,$(CHANNEL_ECO_VIEWS)) DGB_RELINK_DB=$(abspath $(TOP_ECO_START_DB)) \
		DGB_RELINK_LEF=$(CHANNEL_ECO_VIEWS)/dgb_channel.lef RUN_SCRIPT=$(abspath flow/dgb_top/relink_partition.tcl) \
		RUN_LOG_NAME_STEM=6_0_relink run
	$(call top_eco_orfs,$(CHANNEL_ECO_VIEWS)) RUN_SCRIPT=$(abspath flow/dgb_top/relinked_parasitics.tcl) \
		RUN_LOG_NAME_STEM=6_0_parasitics run

# The same layout timed with the frozen views and with the new ones
	$(call top_eco_orfs,$(CHANNEL_VIEWS)) $(TOP_ECO_REPORT) DGB_REPORT_OUT=$(TOP_ECO_WORK)/frozen_views_timing.rpt \
		RUN_LOG_NAME_STEM=6_0_frozen_views_timing run
	$(call top_eco_orfs,$(CHANNEL_ECO_VIEWS)) $(TOP_ECO_REPORT) DGB_REPORT_OUT=$(TOP_ECO_WORK)/eco_views_timing.rpt \
		RUN_LOG_NAME_STEM=6_0_eco_views_timing run
	awk -f flow/dgb_top/views_timing_call.awk $(TOP_ECO_WORK)/frozen_views_timing.rpt $(TOP_ECO_WORK)/eco_views_timing.rpt \
		> $(TOP_ECO_WORK)/timing_call.txt
	$(MAKE) --no-print-directory top-eco-timing-$$(if [ -s $(TOP_ECO_WORK)/timing_call.txt ]; then echo repair; else echo skip; fi)

# Final report and the GDS with the new partition GDS merged in
	$(call top_eco_orfs,$(CHANNEL_ECO_VIEWS)) $(TOP_ROUTE_SETTINGS) do-6_report do-gds
	$(call top_eco_orfs,$(CHANNEL_ECO_VIEWS)) RUN_SCRIPT=$(abspath flow/dgb_top/report_timing.tcl) DGB_REPORT_ODB=6_final.odb \
		DGB_REPORT_SPEF=$(RELINK_RESULTS)/6_final.spef DGB_REPORT_OUT=$(TOP_ECO_WORK)/final_timing.rpt \
		RUN_LOG_NAME_STEM=6_2_timing run

# Cells that differ from the closed top, for sign-off's frozen table
	DGB_ECO_FROZEN=$(abspath $(TOP_ECO_START_DB)) DGB_ECO_FINAL=$(RELINK_RESULTS)/6_final.odb \
	  DGB_ECO_REPORT=$(TOP_ECO_WORK)/eco_changes.txt DGB_ECO_EXCEPT=$(TOP_ECO_WORK)/frozen_except.toml \
	  openroad -no_init -no_splash -threads 1 -exit scripts/eco_changes.tcl 2>&1 | grep '^ECO_CHANGES\|rror'; \
	  exit $${PIPESTATUS[0]}
	cp $(RELINK_RESULTS)/6_final.gds $(TOP_ECO_DIR)/final.gds
	cp $(RELINK_RESULTS)/6_final.odb $(TOP_ECO_DIR)/final.odb

# Setup, slew and hold repair on the routed top with the new views, as top.mk's timing ECO runs it
top-eco-timing-repair:
	cat $(TOP_ECO_WORK)/timing_call.txt
	$(call top_eco_orfs,$(CHANNEL_ECO_VIEWS)) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS) \
		DGB_ECO_ROUTE_DRC=$(TOP_WORK)/reports/asap7/dgb_top/timing_eco/held_route_drc.rpt \
		RUN_SCRIPT=$(abspath flow/dgb_top/timing_eco.tcl) RUN_LOG_NAME_STEM=6_0_timing_eco run
	$(call top_held_route,$(RELINK_RESULTS),$(TOP_ECO_WORK)/reports/asap7/dgb_top/$(TOP_ECO_VARIANT),$(TOP_ECO_WORK)/logs/asap7/dgb_top/$(TOP_ECO_VARIANT))

top-eco-timing-skip:
	@echo "the new partition views leave the top's hold, slew and capacitance misses as they were: no timing stage"
	cp $(RELINK_RESULTS)/6_eco_in.odb $(RELINK_RESULTS)/6_1_fill.odb
	cp $(RELINK_RESULTS)/6_eco_in.sdc $(RELINK_RESULTS)/6_1_fill.sdc

# Full sign-off against the closed top, with the cells that the timing stage moved passed over in its frozen table
top-eco-signoff: top-eco
	signoff run signoff/dgb_top_eco.toml $(SIGNOFF_FLAGS) -D frozen_except=$(TOP_ECO_DIR)/frozen_except.toml \
	  --out build/signoff/dgb_top_eco

# Flat timing of the two ECO'd levels from their sign-off layouts
TOP_ECO_FLAT_CHANNEL ?= build/signoff/dgb_channel_eco/layout/final.v
TOP_ECO_FLAT_TOP ?= build/signoff/dgb_top_eco/layout/final.v
top-eco-flat-timing:
	bash scripts/flat_timing.sh --channel $(TOP_ECO_FLAT_CHANNEL) --top $(TOP_ECO_FLAT_TOP) --work build/verif/flat_timing_eco

top-eco-clean:
	rm -rf $(TOP_ECO_DIR)
