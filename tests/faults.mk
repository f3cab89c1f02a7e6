# Directed tests of the open-ended frame and of the line buffer at four lanes
# DUT_ROOT names the tree whose RTL is tested; the testbench, model and scripts come from this checkout.
# The targets run four simulations at once each, so run them one at a time.
DUT_ROOT ?= .
FAULT_TESTS = build/fault_tests

.PHONY: frame-lines test-frame-lines linebuf-lanes test-linebuf-lanes

# fault_expect_failure NAME, COMMAND, TEXT, LINES
# The command must fail, with TEXT on at least LINES lines of its log.
define fault_expect_failure
	@mkdir -p $(FAULT_TESTS)/bad
	@echo "$(1): a bad input must fail"
	@{ $(2); echo "exit $$?"; } 2>&1 | tee $(FAULT_TESTS)/bad/$(1).log | \
	    grep --line-buffered -E "^run_[a-z_]+: .*(with|generating|simulated in)" || true
	@if tail -1 $(FAULT_TESTS)/bad/$(1).log | grep -qx "exit 0"; then echo "$(1): the bad input passed"; exit 1; fi
	@found=$$(grep -c "$(3)" $(FAULT_TESTS)/bad/$(1).log || true); if [ "$$found" -lt $(4) ]; then \
	    tail -5 $(FAULT_TESTS)/bad/$(1).log; echo "$(1): failed, but $$found lines, not $(4), with '$(3)'"; exit 1; fi
	@grep -m $(4) "$(3)" $(FAULT_TESTS)/bad/$(1).log; echo "$(1): the bad input failed as it must"
endef

# Open-ended frame past line 8191 on dbf_top and dbf8k_top, at each part's rate
frame-lines:
	@tests/frame_lines/run_frame_lines.sh $(FAULT_TESTS)/frame_lines $(DUT_ROOT)

# The line count wrapping at line 8192 again, on both parts
test-frame-lines:
	$(call fault_expect_failure,$@,tests/frame_lines/run_frame_lines.sh $(FAULT_TESTS)/bad/frame_lines $(DUT_ROOT) \
	    rtl/dbf_frame_ctrl.sv tests/frame_lines/line_count_wraps.sed,FAIL  output lines 8160 to 8223 missing,2)

# Short lines at a beat every cycle on dbf_top built with four lanes
linebuf-lanes:
	@tests/linebuf_lanes/run_linebuf_lanes.sh $(FAULT_TESTS)/linebuf_lanes $(DUT_ROOT)

# The line buffer without its spare word
test-linebuf-lanes:
	$(call fault_expect_failure,$@,tests/linebuf_lanes/run_linebuf_lanes.sh $(FAULT_TESTS)/bad/linebuf_lanes $(DUT_ROOT) \
	    rtl/dbf_linebuf.sv tests/linebuf_lanes/no_write_spare.sed,FAIL  line buffer assertion failed,2)
