# Mundilfari-DGB build
# Every result is rebuilt from the committed files and the installed tools.

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test ci model bench signoff early clean top-scan-flush targets top-cells top-ir top-m6-bands m6-bands-cases
.PHONY: xcheck eco-xcheck top-eco-scan-flush eco-targets top-eco-ir flat-timing-cases held-route-cases held-route-example

all: signoff

-include flow/channel.mk
-include flow/channel_eco.mk
-include flow/top.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/top_eco.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# testbench on the RTL at both levels
bench:
	signoff run signoff/dgb_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top
	signoff run signoff/dgb_channel.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_channel

# both levels from synthesis to GDS, the whole of signoff on each, then the project's own checks:
# four-state reset simulation, scan flush through the top's chains, flat timing across the levels with the
# clock skew between them, each level's cell count, threshold voltage shares and utilization, and the top's
# IR drop with each partition's current spread along its supply pins, and the top's M6 wires over the partitions
# kept to their reserved bands, and a design rule check of the nets that the top's timing ECO routed. Then
# the late ECO of the partition, the top with the ECO'd partition,
# sign-off of both, and the same own checks on the ECO'd design and its patched RTL.
# Every step runs, and the target fails if any of them did.
signoff:
	$(MAKE) channel-views
	status=0; \
	$(MAKE) -k channel-signoff top-signoff || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) top-scan-flush || status=1; \
	bash scripts/flat_timing.sh || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) top-ir || status=1; \
	$(MAKE) top-m6-bands || status=1; \
	$(MAKE) top-route-check || status=1; \
	$(MAKE) -k channel-late-eco channel-eco-signoff channel-eco-views top-eco top-eco-signoff || status=1; \
	$(MAKE) top-eco-flat-timing || status=1; \
	$(MAKE) top-eco-scan-flush || status=1; \
	$(MAKE) eco-targets || status=1; \
	$(MAKE) top-eco-ir || status=1; \
	$(MAKE) top-m6-bands M6_BANDS_DEF=build/signoff/dgb_top_eco/layout/final.def \
	  M6_BANDS_LEF=build/dgb_channel_eco/views/dgb_channel.lef || status=1; \
	exit $$status

# four-state reset simulation at both levels, on the frozen RTL or on XCHECK_RTL
XCHECK_RTL ?= rtl
XCHECK_WORK ?= $(BUILD)/verif/xcheck
xcheck:
	bash scripts/xcheck.sh --rtl $(XCHECK_RTL) --work $(XCHECK_WORK) top channel

# the same on the delivered RTL, the frozen one with the patches in eco/
eco-xcheck: eco-source
	$(MAKE) xcheck XCHECK_RTL=$(ECO_SRC_DIR)/rtl XCHECK_WORK=$(BUILD)/verif/xcheck_eco

# size targets of each level's placed and final database
TARGET_DBS ?= build/dgb_top/placed.odb build/dgb_top/final.odb \
	build/dgb_channel/results/asap7/dgb_channel/base/3_place.odb build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.odb
targets:
	status=0; \
	for db in $(TARGET_DBS); do \
	  echo "$$db"; DGB_TARGETS_DB=$$db openroad -no_init -no_splash -exit scripts/level_targets.tcl 2>&1 | grep '^TARGETS\|rror'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# the same on the final databases of the ECO'd partition and of the top with it
eco-targets:
	$(MAKE) targets TARGET_DBS="$(ECO_RESULTS)/6_final.odb $(TOP_ECO_DIR)/final.odb"

# the routed top's own cells by the flow step that made them, against its synthesized netlist
TOP_CELLS_DB ?= build/dgb_top/final.odb
TOP_CELLS_SYNTH ?= build/dgb_top/synth.v
top-cells:
	DGB_CELLS_DB=$(TOP_CELLS_DB) DGB_CELLS_SYNTH=$(TOP_CELLS_SYNTH) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/top_cells.tcl 2>&1 | grep '^TOP_CELLS\|rror'; \
	  exit $${PIPESTATUS[0]}

# static IR drop of the top with each partition's current spread along its supply pins, at the power of the
# partition's sign-off run (its name in runs/signoff.csv) and the top's limit; TOP_IR_CASE=tests/cases/FILE.tcl
# changes the inputs
TOP_IR_DB ?= build/dgb_top/final.odb
TOP_IR_CHANNEL_LIB ?= build/dgb_channel/views/dgb_channel_slow.lib
TOP_IR_CHANNEL_RUN ?= dgb_channel
TOP_IR_WORK ?= $(BUILD)/verif/top_ir
top-ir:
	mkdir -p $(TOP_IR_WORK)
	power=$$(awk -F, '$$1 == "$(TOP_IR_CHANNEL_RUN)" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv); \
	[ -n "$$power" ] || { echo "top-ir: runs/signoff.csv has no power_mw of $(TOP_IR_CHANNEL_RUN)"; exit 1; }; \
	echo "top-ir: $(TOP_IR_DB), partition $(TOP_IR_CHANNEL_LIB) at $$power mW"; \
	DGB_IR_DB=$(TOP_IR_DB) DGB_IR_CHANNEL_LIB=$(TOP_IR_CHANNEL_LIB) DGB_IR_OUT=$(TOP_IR_WORK) DGB_IR_CHANNEL_MW=$$power \
	  DGB_IR_LIMIT=$$(sed -n 's/^ir_drop_pct = //p' signoff/dgb_top.limits.toml) \
	  $(if $(TOP_IR_CASE),DGB_IR_CASE=$(abspath $(TOP_IR_CASE))) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/top_ir.tcl 2>&1 | grep '^TOP_IR\|rror'; \
	  exit $${PIPESTATUS[0]}

# the same on the top with the ECO'd partition, at that partition's views and power
top-eco-ir:
	$(MAKE) top-ir TOP_IR_DB=$(TOP_ECO_DIR)/final.odb TOP_IR_CHANNEL_LIB=$(CHANNEL_ECO_VIEWS)/dgb_channel_slow.lib \
	  TOP_IR_CHANNEL_RUN=dgb_channel_eco TOP_IR_WORK=$(BUILD)/verif/top_ir_eco

# top wires on M6 over the partitions stay in the partition's reserved bands (sign-off's exported DEF)
M6_BANDS_DEF ?= build/signoff/dgb_top/layout/final.def
M6_BANDS_LEF ?= build/dgb_channel/views/dgb_channel.lef
top-m6-bands:
	python3 scripts/check_m6_bands.py $(M6_BANDS_DEF) $(M6_BANDS_LEF)

# the M6 band check on its two written cases: the good one passes, the bad one fails
m6-bands-cases:
	python3 scripts/check_m6_bands.py tests/cases/m6_bands_good.def tests/cases/m6_bands_partition.lef
	! python3 scripts/check_m6_bands.py tests/cases/m6_bands_bad.def tests/cases/m6_bands_partition.lef

# the held route's two shape comparisons (flow/dgb_top/held_route.py): good wires pass, each bad input stops it
held-route-cases:
	openroad -python -no_init -no_splash tests/cases/held_route_bad_shapes.py

# the held route's rounds on four nets of the flow's gcd design, routed on asap7 into build/held_gcd: passes
# when the rounds end with no marker on those nets
HELD_GCD := build/held_gcd
HELD_GCD_FINAL := $(HELD_GCD)/results/asap7/gcd/base/6_final.odb
HELD_GCD_ROUNDS ?= 4
held-route-example:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=designs/asap7/gcd/config.mk \
	  WORK_HOME=$(abspath $(HELD_GCD)) NUM_CORES=2 > $(HELD_GCD).log 2>&1 || { tail -20 $(HELD_GCD).log; exit 1; }
	mkdir -p $(HELD_GCD)/held
	env DGB_HELD_IN=$(HELD_GCD_FINAL) DGB_HELD_NETS=$(HELD_GCD)/held/nets.txt \
	  openroad -python -no_init -no_splash tests/cases/held_route_gcd_nets.py 2>&1 | grep 'held route example'
	env DGB_HELD_IN=$(HELD_GCD_FINAL) DGB_HELD_NETS=$(HELD_GCD)/held/nets.txt DGB_HELD_OUT=$(HELD_GCD)/held/out.odb \
	  DGB_HELD_REPORTS=$(abspath $(HELD_GCD))/held DGB_HELD_ROUNDS=$(HELD_GCD_ROUNDS) NUM_CORES=2 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  openroad -python -no_init -no_splash -threads 2 flow/dgb_top/held_route.py > $(HELD_GCD)/held/route.log 2>&1 \
	  || { grep 'FLW-096\|rror' $(HELD_GCD)/held/route.log | tail -20; exit 1; }
	grep 'held route: round\|held route:   \|FLW-0967' $(HELD_GCD)/held/route.log
	grep -q 'clean after round' $(HELD_GCD)/held/route.log

# signoff's early checks on each level's placed database
early: channel-early top-early

# scan shift through the top's 72 chains, with the partition netlist linked
TOP_SCAN_DB ?= build/dgb_top/final.odb
TOP_SCAN_PARTITION ?= build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.v
TOP_SCAN_WORK ?= $(BUILD)/verif/scan_top
top-scan-flush:
	SCAN_FLUSH_WORK=$(TOP_SCAN_WORK) bash scripts/scan_flush.sh $(TOP_SCAN_DB) dgb_top $(TOP_SCAN_PARTITION)

# the same through the top with the ECO'd partition, whose chains the ECO lengthened by hand
top-eco-scan-flush:
	$(MAKE) top-scan-flush TOP_SCAN_DB=$(TOP_ECO_DIR)/final.odb TOP_SCAN_PARTITION=$(ECO_RESULTS)/6_final.v \
	  TOP_SCAN_WORK=$(BUILD)/verif/scan_top_eco

# flat timing on its written cases, each of which must fail the figures that it names; by default on each
# level's most advanced view, or on FLAT_CASES_CHANNEL and FLAT_CASES_TOP
flat-timing-cases:
	status=0; \
	for file in tests/cases/flat_timing_*.tcl; do \
	  bash scripts/flat_timing.sh --case $$file --work $(BUILD)/verif/flat_timing_cases \
	    $(if $(FLAT_CASES_CHANNEL),--channel $(FLAT_CASES_CHANNEL)) $(if $(FLAT_CASES_TOP),--top $(FLAT_CASES_TOP)) \
	    || status=1; \
	done; \
	exit $$status

# what CI runs on every landing
test ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
