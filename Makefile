# Mundilfari-DGB build
# Every result is rebuilt from the committed files and the installed tools.

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test ci model bench signoff early clean top-scan-flush targets top-cells top-ir top-m6-bands m6-bands-cases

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
# kept to their reserved bands. Then the late ECO of the partition,
# the top with the ECO'd partition, sign-off of both and flat timing across them.
# Every step runs, and the target fails if any of them did.
signoff:
	$(MAKE) channel-views
	status=0; \
	$(MAKE) -k channel-signoff top-signoff || status=1; \
	bash scripts/xcheck.sh top channel || status=1; \
	$(MAKE) top-scan-flush || status=1; \
	bash scripts/flat_timing.sh || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) top-ir || status=1; \
	$(MAKE) top-m6-bands || status=1; \
	$(MAKE) -k channel-late-eco channel-eco-signoff channel-eco-views top-eco top-eco-signoff || status=1; \
	$(MAKE) top-eco-flat-timing || status=1; \
	$(MAKE) top-m6-bands M6_BANDS_DEF=build/signoff/dgb_top_eco/layout/final.def \
	  M6_BANDS_LEF=build/dgb_channel_eco/views/dgb_channel.lef || status=1; \
	exit $$status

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

# the routed top's own cells by the flow step that made them, against its synthesized netlist
TOP_CELLS_DB ?= build/dgb_top/final.odb
TOP_CELLS_SYNTH ?= build/dgb_top/synth.v
top-cells:
	DGB_CELLS_DB=$(TOP_CELLS_DB) DGB_CELLS_SYNTH=$(TOP_CELLS_SYNTH) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/top_cells.tcl 2>&1 | grep '^TOP_CELLS\|rror'; \
	  exit $${PIPESTATUS[0]}

# static IR drop of the top with each partition's current spread along its supply pins, at the power of the
# partition's sign-off run and the top's limit; TOP_IR_CASE=tests/cases/FILE.tcl changes the inputs
TOP_IR_DB ?= build/dgb_top/final.odb
top-ir:
	mkdir -p $(BUILD)/verif/top_ir
	DGB_IR_DB=$(TOP_IR_DB) DGB_IR_CHANNEL_LIB=build/dgb_channel/views/dgb_channel_slow.lib DGB_IR_OUT=$(BUILD)/verif/top_ir \
	  DGB_IR_CHANNEL_MW=$$(awk -F, '$$1 == "dgb_channel" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv) \
	  DGB_IR_LIMIT=$$(sed -n 's/^ir_drop_pct = //p' signoff/dgb_top.limits.toml) \
	  $(if $(TOP_IR_CASE),DGB_IR_CASE=$(abspath $(TOP_IR_CASE))) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/top_ir.tcl 2>&1 | grep '^TOP_IR\|rror'; \
	  exit $${PIPESTATUS[0]}

# top wires on M6 over the partitions stay in the partition's reserved bands (sign-off's exported DEF)
M6_BANDS_DEF ?= build/signoff/dgb_top/layout/final.def
M6_BANDS_LEF ?= build/dgb_channel/views/dgb_channel.lef
top-m6-bands:
	python3 scripts/check_m6_bands.py $(M6_BANDS_DEF) $(M6_BANDS_LEF)

# the M6 band check on its two written cases: the good one passes, the bad one fails
m6-bands-cases:
	python3 scripts/check_m6_bands.py tests/cases/m6_bands_good.def tests/cases/m6_bands_partition.lef
	! python3 scripts/check_m6_bands.py tests/cases/m6_bands_bad.def tests/cases/m6_bands_partition.lef

# signoff's early checks on each level's placed database
early: channel-early top-early

# scan shift through the top's 72 chains, with the partition netlist linked
TOP_SCAN_DB ?= build/dgb_top/final.odb
TOP_SCAN_PARTITION ?= build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.v
top-scan-flush:
	SCAN_FLUSH_WORK=$(BUILD)/verif/scan_top bash scripts/scan_flush.sh $(TOP_SCAN_DB) dgb_top $(TOP_SCAN_PARTITION)

# what CI runs on every landing
test ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
