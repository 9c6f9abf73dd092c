# Late ECO on the signed-off partition dgb_channel, in build/dgb_channel_eco.
# The frozen flow (flow/channel.mk) makes the start database; this stage only reads it.

ECO_SOURCE ?= build/eco/src
ECO_SOURCE_TARGET ?= eco-source
ECO_FROZEN_TARGET ?= channel-eco
ECO_WORK := build/dgb_channel_eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/dgb_channel/eco
ECO_REPORTS := $(ECO_WORK)/reports/asap7/dgb_channel/eco
ECO_LOGS := $(ECO_WORK)/logs
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_STAGE = scripts/flow_stage.sh $(ECO_STAMPS)

# Start: the frozen flow's routed and signed-off database, and the netlist it was built from
ECO_FROZEN_DB ?= $(CHANNEL_FINAL)
ECO_FROZEN_SYNTH ?= $(CHANNEL_RESULTS)/1_synth.odb

ECO_THREADS := 6
ECO_ORFS = env ECO_FROZEN_SYNTH=$(abspath $(ECO_FROZEN_SYNTH)) ECO_PATCHED_SYNTH=$(abspath $(ECO_RESULTS)/1_synth.odb) \
  ECO_CHANGES=$(abspath $(ECO_RESULTS)/eco_endpoints.txt) ECO_COMPARE_DIR=$(abspath $(ECO_WORK)/compare) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/dgb_channel/config.mk) \
  WORK_HOME=$(abspath $(ECO_WORK)) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='$(CHANNEL_DONT_USE)'

# Patched sources, picked as the frozen flow picks its own
ECO_RTL = $(abspath $(ECO_SOURCE)/rtl/dgb_pkg.sv $(sort $(wildcard $(addprefix $(ECO_SOURCE)/rtl/, \
  dgb_channel.sv dgb_regs.sv dgb_rd_*.sv dgb_wr_*.sv dgb_retry_*.sv dgb_clock_gate.sv))))
ECO_SCRIPTS = $(addprefix flow/dgb_channel/,eco_cones.tcl eco_compare.tcl eco_patch.tcl eco_extract.tcl \
  eco_timing.tcl)

.PHONY: channel-late-eco channel-eco-synth channel-eco-synth-steps channel-late-eco-steps channel-eco-changes
.PHONY: channel-eco-signoff

# Patched RTL, synthesized with the frozen flow's settings
channel-eco-synth: $(ECO_SOURCE_TARGET)
	mkdir -p $(ECO_LOGS)
	$(MAKE) --no-print-directory channel-eco-synth-steps > $(ECO_LOGS)/synth.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/synth.log; exit 1; }

channel-eco-synth-steps:
	$(ECO_STAGE) synth $(ECO_RESULTS)/1_synth.odb - \
	  $(CHANNEL_COMMON) $(ECO_RTL) $(CHANNEL_SDC) -- \
	  $(ECO_ORFS) VERILOG_FILES='$(ECO_RTL)' do-yosys-canonicalize do-yosys do-1_synth

# The ECO on the frozen database, to 6_final.odb, .v, .spef and .gds in $(ECO_RESULTS)
channel-late-eco: channel-eco-synth $(ECO_FROZEN_TARGET)
	$(ECO_STAGE) late_eco $(ECO_RESULTS)/6_final.gds synth \
	  $(CHANNEL_COMMON) $(ECO_SCRIPTS) $(ECO_FROZEN_SYNTH) $(ECO_FROZEN_DB)/6_final.odb $(ECO_FROZEN_DB)/6_1_fill.sdc -- \
	  $(MAKE) --no-print-directory channel-late-eco-steps

# The steps of channel-late-eco, each with its log in $(ECO_LOGS)
channel-late-eco-steps:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_FROZEN_DB)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb
	cp $(ECO_FROZEN_DB)/6_1_fill.sdc $(ECO_RESULTS)/6_eco_in.sdc
	for step in compare patch extract timing; do \
	  start=$$(date +%s); \
	  $(ECO_ORFS) RUN_SCRIPT=$(abspath flow/dgb_channel)/eco_$$step.tcl RUN_LOG_NAME_STEM=eco_$$step run \
	    > $(ECO_LOGS)/$$step.log 2>&1 || { tail -30 $(ECO_LOGS)/$$step.log; exit 1; }; \
	  echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done
	start=$$(date +%s); \
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/final.log 2>&1 || { tail -30 $(ECO_LOGS)/final.log; exit 1; }; \
	echo "final report and gds: $$(( $$(date +%s) - start )) s"

# Cells added, removed, resized and moved, and nets routed again, from the frozen to the ECO database
channel-eco-changes:
	DGB_ECO_FROZEN=$(ECO_FROZEN_DB)/6_final.odb DGB_ECO_FINAL=$(ECO_RESULTS)/6_final.odb \
	  DGB_ECO_REPORT=$(ECO_WORK)/eco_changes.txt DGB_ECO_EXCEPT=$(ECO_WORK)/frozen_except.toml \
	  openroad -no_init -no_splash -threads 1 -exit scripts/eco_changes.tcl 2>&1 | grep '^ECO_CHANGES\|rror'; \
	  exit $${PIPESTATUS[0]}

# Full sign-off of the ECO database against the frozen one
channel-eco-signoff: channel-late-eco channel-eco-changes
	signoff run signoff/dgb_channel_eco.toml -j 3 $(SIGNOFF_FLAGS) --out build/signoff/dgb_channel_eco
