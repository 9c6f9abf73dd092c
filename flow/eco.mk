# Late ECO on the replay start: the patches in eco/ applied to a copy of the frozen sources in build/eco/src.
# The frozen rtl/ and tb/ stay as they are, so that the frozen database still rebuilds from them.

ECO_SRC_WORK := build/eco
ECO_SRC_DIR := $(ECO_SRC_WORK)/src
ECO_SRC_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC_APPLY = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: eco-source eco-bench eco-coverage eco-mutants eco-cases

# A hunk that lands at an offset also fails, since the patch was then written against other sources.
eco-source:
	rm -rf $(ECO_SRC_DIR)
	mkdir -p $(ECO_SRC_DIR)
	cp -r rtl tb macros $(ECO_SRC_DIR)/
	for file in $(ECO_SRC_PATCHES); do \
	  output=$$($(ECO_SRC_APPLY) -d $(ECO_SRC_DIR) -i $(CURDIR)/$$file) || { echo "$$output"; echo "$$file does not apply"; exit 1; }; \
	  echo "$$output"; \
	  if echo "$$output" | grep -q 'offset\|fuzz'; then echo "$$file does not apply cleanly"; exit 1; fi; \
	done

# testbench on the patched RTL at both levels
eco-bench: eco-source
	signoff run signoff/dgb_top_eco_function.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench_top
	signoff run signoff/dgb_channel_eco_function.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench_channel

eco-coverage: eco-source
	signoff run signoff/dgb_channel_eco_function.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/eco_coverage_channel

eco-mutants: eco-source
	signoff run signoff/dgb_channel_eco_function.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/eco_mutants_channel

# The patched testbench on sources that must fail it: the frozen RTL, and the ECO with one of its rules
# broken (tests/cases/eco_bench_*.patch, applied after eco/). Each case passes when the bench fails.
ECO_SRC_CASES := frozen $(basename $(notdir $(wildcard tests/cases/eco_bench_*.patch)))

eco-cases:
	status=0; \
	for name in $(ECO_SRC_CASES); do \
	  case_dir=$(ECO_SRC_WORK)/cases/$$name; \
	  rm -rf $$case_dir; \
	  mkdir -p $$case_dir/src; \
	  cp -r rtl tb macros $$case_dir/src/; \
	  files="$(ECO_SRC_PATCHES) tests/cases/$$name.patch"; \
	  if [ $$name = frozen ]; then files="$(filter-out %_rtl.patch,$(ECO_SRC_PATCHES))"; fi; \
	  for file in $$files; do $(ECO_SRC_APPLY) --quiet -d $$case_dir/src -i $(CURDIR)/$$file || exit 1; done; \
	  sed "s#$(ECO_SRC_DIR)/#$$case_dir/src/#" designs/dgb_channel_eco.json > $$case_dir/design.json; \
	  sed "s#designs/dgb_channel_eco.json#$$case_dir/design.json#; s#$(ECO_SRC_DIR)/#$$case_dir/src/#" \
	    signoff/dgb_channel_eco_function.toml > $$case_dir/function.toml; \
	  signoff run $$case_dir/function.toml --only design,bench --out $(SIGNOFF_OUT)/eco_case_$$name > $$case_dir/signoff.log 2>&1; \
	  grep 'fail run/' $$case_dir/signoff.log; \
	  grep -h 'ERROR' $(SIGNOFF_OUT)/eco_case_$$name/bench/run.test=eco.log; \
	  if tail -1 $$case_dir/signoff.log | grep -q '^SIGNOFF FAIL' && grep -q '^FAIL *bench' $$case_dir/signoff.log; then \
	    echo "$$name: the bench fails, as it must"; \
	  else \
	    echo "$$name: the bench does not fail, see $$case_dir/signoff.log"; status=1; \
	  fi; \
	done; \
	exit $$status
