# Power and IR drop at the sustained rate

SUSTAINED_OUT = build/signoff/sustained
SUSTAINED_BAD = $(SUSTAINED_OUT)/bad
SUSTAINED_CASES = tests/cases
DBF8K_POWER_UNITS = python3 scripts/dbf8k_power_units.py

.PHONY: power-windows test-power-windows sustained-analysis dbf8k-power-units test-dbf8k-power-units

# Power windows of the sign-off and analysis configurations against the workload cases
power-windows:
	@python3 scripts/power_windows.py --check

# A case whose first output line is gone moves every window
test-power-windows:
	@rm -rf $(SUSTAINED_BAD)/cases; mkdir -p $(SUSTAINED_BAD)/cases/8k120
	@cp $(SUSTAINED_CASES)/workload.* $(SUSTAINED_BAD)/cases/
	@cp $(SUSTAINED_CASES)/8k120/workload_8k120.* $(SUSTAINED_BAD)/cases/8k120/
	@sed -i 1,176d $(SUSTAINED_BAD)/cases/8k120/workload_8k120.expect.hex
	$(call dbf8k_expect_failure,$@,python3 scripts/power_windows.py --check --cases $(SUSTAINED_BAD)/cases,power_windows: FAIL)

# Analysis runs beside the sign-off: the 8K120 mean with blanking, the chroma lane, and the 8K60 part
# The top's mean run counts each lane copy at the lane's sign-off run, which is in the sustained window,
# so the mean takes its copies from the lane's mean run instead. The 8K60 run reads the sign-off layout;
# its sign-off configuration and goal stay as released.
sustained-analysis:
	@mkdir -p $(SUSTAINED_OUT)
	-signoff run signoff/dbf_lane_block_mean.toml --only power,ir --out $(SUSTAINED_OUT)/lane_mean
	-signoff run signoff/dbf_lane_block_chroma.toml --only power,ir --out $(SUSTAINED_OUT)/lane_chroma
	-signoff run signoff/dbf8k_top_mean.toml --only power,ir --out $(SUSTAINED_OUT)/top_mean
	-signoff run signoff/dbf_top_sustained.toml --only power,ir --out $(SUSTAINED_OUT)/dbf_top
	@python3 scripts/sustained_summary.py $(SUSTAINED_OUT) $(DBF8K_LANE_SIGNOFF) $(DBF8K_TOP_SIGNOFF)

# 8K120 power by unit and the clocked share of every clock gate, from the sign-off runs of both levels
dbf8k-power-units:
	@mkdir -p $(DBF8K_REPORT_DIR)
	@$(DBF8K_POWER_UNITS) --top $(DBF8K_TOP_SIGNOFF) --luma-lane $(DBF8K_LANE_SIGNOFF) \
	    $(if $(wildcard $(SUSTAINED_OUT)/lane_chroma/report.json),--chroma-lane $(SUSTAINED_OUT)/lane_chroma) \
	    --out $(DBF8K_REPORT_DIR)/power_units.txt

# A top run whose instance list has lost the dither's cells, and one that has lost a memory
test-dbf8k-power-units:
	@rm -rf $(SUSTAINED_BAD)/top; mkdir -p $(SUSTAINED_BAD)/top/power $(SUSTAINED_BAD)/top/layout $(SUSTAINED_BAD)/top/activity
	@cp $(DBF8K_TOP_SIGNOFF)/report.json $(SUSTAINED_BAD)/top/
	@ln -sf $(abspath $(DBF8K_TOP_SIGNOFF))/layout/final.v $(SUSTAINED_BAD)/top/layout/final.v
	@ln -sf $(abspath $(DBF8K_TOP_SIGNOFF))/activity/activity.tcl $(SUSTAINED_BAD)/top/activity/activity.tcl
	@grep -v "^u_dither\." $(DBF8K_TOP_SIGNOFF)/power/instances.tsv > $(SUSTAINED_BAD)/top/power/instances.tsv
	$(call dbf8k_expect_failure,$@-cells,$(DBF8K_POWER_UNITS) --top $(SUSTAINED_BAD)/top --luma-lane $(DBF8K_LANE_SIGNOFF),units add up)
	@grep -v "g_luma_macro.0..u_sram.u_macro" $(DBF8K_TOP_SIGNOFF)/power/instances.tsv > $(SUSTAINED_BAD)/top/power/instances.tsv
	$(call dbf8k_expect_failure,$@-memory,$(DBF8K_POWER_UNITS) --top $(SUSTAINED_BAD)/top --luma-lane $(DBF8K_LANE_SIGNOFF),fixed part)
