# Mundilfari-DGB build
# Every result is rebuilt from the committed files and the installed tools.

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test ci model bench signoff early clean

all: signoff

-include flow/channel.mk
-include flow/top.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# testbench on the RTL at both levels
bench:
	signoff run signoff/dgb_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top
	signoff run signoff/dgb_channel.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_channel

# what CI runs on every landing
test ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
