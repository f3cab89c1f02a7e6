# Worst paths of the release sign-off runs

WORST_PATHS_RUN_dbf_top ?= build/signoff/full
WORST_PATHS_RUN_dbf_lane_block ?= build/signoff/dbf_lane_block.full
WORST_PATHS_RUN_dbf8k_top ?= build/signoff/dbf8k_top.full
WORST_PATHS_LEVELS = dbf_top dbf_lane_block dbf8k_top
WORST_PATHS_DIR = build/worst_paths
WORST_PATHS_THREADS = 4
WORST_PATHS_SESSION = openroad -no_splash -no_init -threads $(WORST_PATHS_THREADS) -exit scripts/worst_paths.tcl
WORST_PATHS_FILES = $(foreach level,$(WORST_PATHS_LEVELS),$(WORST_PATHS_DIR)/$(level)_SS.txt $(WORST_PATHS_DIR)/$(level)_FF.txt)

.PHONY: worst-paths test-worst-paths

worst-paths: $(WORST_PATHS_FILES)
	@grep -m 1 "^worst" $^

# Time one level at one corner, keeping the session's log beside the record
# worst_paths LEVEL, CORNER
define worst_paths
	@mkdir -p $(WORST_PATHS_DIR)
	@echo "worst-paths: $(1) $(2) from $(WORST_PATHS_RUN_$(1))"
	@SIGNOFF_DIR=$(WORST_PATHS_RUN_$(1)) CORNER=$(2) MODE=func OUT=$(WORST_PATHS_DIR)/$(1)_$(2).txt \
	    $(WORST_PATHS_SESSION) > $(WORST_PATHS_DIR)/$(1)_$(2).log 2>&1 || \
	    (grep -h "^FAIL" $(WORST_PATHS_DIR)/$(1)_$(2).log || tail -3 $(WORST_PATHS_DIR)/$(1)_$(2).log; exit 1)
endef

# Rerun every time, because the run folders are not targets of this file.
$(WORST_PATHS_DIR)/%_SS.txt: FORCE
	$(call worst_paths,$*,SS)

$(WORST_PATHS_DIR)/%_FF.txt: FORCE
	$(call worst_paths,$*,FF)

# Bad inputs, built as copies of the lane run that link every file but one
WORST_PATHS_TEST = $(WORST_PATHS_DIR)/test
WORST_PATHS_TEST_RUN = $(abspath $(WORST_PATHS_RUN_dbf_lane_block))

# worst_paths_expect_failure NAME, RUN, MESSAGE
define worst_paths_expect_failure
	@echo "test-worst-paths: $(1) must fail"
	@if SIGNOFF_DIR=$(2) CORNER=SS MODE=func OUT=$(WORST_PATHS_TEST)/$(1).txt $(WORST_PATHS_SESSION) \
	    > $(WORST_PATHS_TEST)/$(1).log 2>&1; then echo "test-worst-paths: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(WORST_PATHS_TEST)/$(1).log || \
	    (tail -5 $(WORST_PATHS_TEST)/$(1).log; echo "test-worst-paths: $(1) failed, but not with '$(3)'"; exit 1)
	@test ! -e $(WORST_PATHS_TEST)/$(1).txt || (echo "test-worst-paths: $(1) left a record"; exit 1)
	@grep -m 1 "$(3)" $(WORST_PATHS_TEST)/$(1).log; echo "test-worst-paths: $(1) failed as it must"
endef

test-worst-paths:
	@test -f $(WORST_PATHS_TEST_RUN)/report.json || (echo "test-worst-paths: no run in $(WORST_PATHS_TEST_RUN)"; exit 1)
	@rm -rf $(WORST_PATHS_TEST)
	@mkdir -p $(WORST_PATHS_TEST)/no_spef/parasitics $(WORST_PATHS_TEST)/wrong_slack

# Link the run without its slow-corner SPEF
	@for entry in $(WORST_PATHS_TEST_RUN)/*; do \
	    test $$(basename $$entry) = parasitics || ln -s $$entry $(WORST_PATHS_TEST)/no_spef/; done
	@for entry in $(WORST_PATHS_TEST_RUN)/parasitics/*; do \
	    test $$(basename $$entry) = SS.spef || ln -s $$entry $(WORST_PATHS_TEST)/no_spef/parasitics/; done
	@echo stale > $(WORST_PATHS_TEST)/no_spef.txt
	$(call worst_paths_expect_failure,no_spef,$(WORST_PATHS_TEST)/no_spef,FAIL  missing file .*parasitics/SS.spef)

# Link the run with a sign-off setup slack 1 ps above its own
	@for entry in $(WORST_PATHS_TEST_RUN)/*; do \
	    test $$(basename $$entry) = report.json || ln -s $$entry $(WORST_PATHS_TEST)/wrong_slack/; done
	@$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["setup_slack_func_SS_ns"] += 0.001; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	    $(WORST_PATHS_TEST_RUN)/report.json $(WORST_PATHS_TEST)/wrong_slack/report.json
	$(call worst_paths_expect_failure,wrong_slack,$(WORST_PATHS_TEST)/wrong_slack,FAIL  slack .* differs from the sign-off)
