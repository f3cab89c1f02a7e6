# 8K120 project reports

include tools/dbf8k_reports.mk

# These cover the targets that the sign-off command does not judge across the two levels. They read the
# layouts and sign-off runs as they stand and never start a flow. DBF8K_LAYOUT=final takes both levels'
# sign-off outputs, routed the top's final layout and placed its detailed placement, both with
# placement estimates at the top. The lane always comes from its sign-off run.
DBF8K_REPORT_THREADS = 4
DBF8K_REPORTS = build/dbf8k_reports
DBF8K_LAYOUT = final
DBF8K_TOP_SIGNOFF = build/signoff/dbf8k_top.full
DBF8K_LANE_SIGNOFF = build/signoff/dbf_lane_block.full
DBF8K_REPORT_LANE_VIEWS = build/dbf_lane_block/views
DBF8K_REPORT_DIR = $(DBF8K_REPORTS)/$(DBF8K_LAYOUT)
DBF8K_REPORT_LOGS = $(DBF8K_REPORT_DIR)/logs
DBF8K_REPORT_BAD = $(DBF8K_REPORT_DIR)/bad

ifeq ($(DBF8K_LAYOUT),final)
DBF8K_REPORT_TOP = $(DBF8K_TOP_SIGNOFF)/layout/final
DBF8K_REPORT_TOP_PARASITICS = $(DBF8K_TOP_SIGNOFF)/parasitics
else ifeq ($(DBF8K_LAYOUT),routed)
DBF8K_REPORT_TOP = build/dbf8k_top/final/dbf8k_top
DBF8K_REPORT_TOP_PARASITICS = $(DBF8K_REPORT_DIR)/top.spef
else ifeq ($(DBF8K_LAYOUT),placed)
DBF8K_REPORT_TOP = build/dbf8k_top/9_detail_place
DBF8K_REPORT_TOP_PARASITICS = $(DBF8K_REPORT_DIR)/top.spef
else
$(error DBF8K_LAYOUT is final, routed or placed)
endif
DBF8K_REPORT_LANE_NETLIST = $(DBF8K_LANE_SIGNOFF)/layout/final.v
DBF8K_REPORT_LANE_PARASITICS = $(DBF8K_LANE_SIGNOFF)/parasitics

# A session on the flat netlist of both levels
# dbf8k_flat TOP_NETLIST, LANE_NETLIST, LANE_PARASITICS
dbf8k_flat = TOP_NETLIST=$(1) LANE_NETLIST=$(2) TOP_PARASITICS=$(DBF8K_REPORT_TOP_PARASITICS) LANE_PARASITICS=$(3) \
    LANE_VIEWS=$(DBF8K_REPORT_LANE_VIEWS) $(DBF8K_REPORT_PNR_RUN)
DBF8K_FLAT = $(call dbf8k_flat,$(DBF8K_REPORT_TOP).v,$(DBF8K_REPORT_LANE_NETLIST),$(DBF8K_REPORT_LANE_PARASITICS))

DBF8K_REPORT_TARGETS = dbf8k-flat-timing dbf8k-clock-report dbf8k-stage-balance dbf8k-fanout-report dbf8k-cell-shares \
    dbf8k-ir-sum dbf8k-fourstate dbf8k-scan-shift dbf8k-equivalence dbf8k-power-units power-windows
DBF8K_REPORT_TESTS = $(addprefix test-,$(DBF8K_REPORT_TARGETS))

.PHONY: dbf8k-reports dbf8k-report-tests dbf8k-report-parasitics $(DBF8K_REPORT_TARGETS) $(DBF8K_REPORT_TESTS)

# Run every report, then list the results
dbf8k-reports:
	@mkdir -p $(DBF8K_REPORT_LOGS); : > $(DBF8K_REPORT_LOGS)/reports.txt
	-@$(MAKE) --no-print-directory -k STEP_LOG=$(DBF8K_REPORT_LOGS)/reports.txt $(addprefix passed-,$(DBF8K_REPORT_TARGETS))
	@echo "8K120 reports on the $(DBF8K_LAYOUT) layouts:"
	$(call summarize_steps,$(DBF8K_REPORT_LOGS)/reports.txt,$(DBF8K_REPORT_TARGETS))

dbf8k-report-tests: $(DBF8K_REPORT_TESTS)

# Run a check on a bad input, which must fail with the given text
# dbf8k_expect_failure NAME, COMMAND, TEXT
define dbf8k_expect_failure
	@mkdir -p $(DBF8K_REPORT_LOGS)
	@echo "$(1): a bad input must fail"
	@if $(2) > $(DBF8K_REPORT_LOGS)/$(1).log 2>&1; then echo "$(1): the bad input passed"; exit 1; fi
	@grep -q "$(3)" $(DBF8K_REPORT_LOGS)/$(1).log || \
	    (tail -5 $(DBF8K_REPORT_LOGS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1)
	@grep -m 3 "$(3)" $(DBF8K_REPORT_LOGS)/$(1).log; echo "$(1): the bad input failed as it must"
endef

# Parasitics of the top: the sign-off run's, or estimated from the layout
# The estimate is written afresh on every call, because the layout is no prerequisite of it.
dbf8k-report-parasitics:
ifeq ($(DBF8K_LAYOUT),final)
	@test -f $(DBF8K_REPORT_TOP_PARASITICS)/SS.spef || \
	    (echo "FAIL  cannot run: no parasitics in $(DBF8K_REPORT_TOP_PARASITICS)"; exit 1)
else
	@mkdir -p $(DBF8K_REPORT_LOGS)
	@echo "parasitics: estimating $(DBF8K_REPORT_TOP).def"
	@DEF=$(DBF8K_REPORT_TOP).def SPEF=$(DBF8K_REPORT_TOP_PARASITICS) LANE_VIEWS=$(DBF8K_REPORT_LANE_VIEWS) \
	    $(DBF8K_REPORT_PNR_RUN) scripts/flat_estimate.tcl > $(DBF8K_REPORT_LOGS)/estimate.log 2>&1 || \
	    (tail -5 $(DBF8K_REPORT_LOGS)/estimate.log; exit 1)
endif

# Flat timing of both levels and each level's own, both modes, setup at SS and hold at FF
# dbf8k_timing FOLDER, LANE_PARASITICS: one session for each view and mode, then the table
define dbf8k_timing
	@mkdir -p $(1)
	@for mode in func shift; do for view in flat top lane; do \
	    echo "flat timing: $$view view, $$mode mode"; \
	    VIEW=$$view MODE=$$mode RESULT=$(1)/timing_$${view}_$$mode.txt REPORTS=$(1) \
	        $(call dbf8k_flat,$(DBF8K_REPORT_TOP).v,$(DBF8K_REPORT_LANE_NETLIST),$(2)) scripts/flat_timing.tcl \
	        > $(1)/timing_$${view}_$$mode.log 2>&1 || (tail -5 $(1)/timing_$${view}_$$mode.log; exit 1) || exit 1; \
	done; done
	@tclsh scripts/flat_timing_table.tcl $(1) | tee $(1)/flat_timing.rpt; exit $${PIPESTATUS[0]}
endef

dbf8k-flat-timing: SHELL = /bin/bash
dbf8k-flat-timing: dbf8k-report-parasitics
	$(call dbf8k_timing,$(DBF8K_REPORT_DIR)/timing,$(DBF8K_REPORT_LANE_PARASITICS))

# The lane's wires at a hundred times their capacitance
test-dbf8k-flat-timing: SHELL = /bin/bash
test-dbf8k-flat-timing: dbf8k-report-parasitics
	@mkdir -p $(DBF8K_REPORT_BAD)/lane_parasitics
	@for corner in SS FF; do \
	    awk '/^\*(CAP|RES|CONN|END|D_NET)/ {section = $$1} \
	        section == "*CAP" && NF >= 3 && $$1 ~ /^[0-9]+$$/ {$$NF = $$NF * 100} {print}' \
	        $(DBF8K_REPORT_LANE_PARASITICS)/$$corner.spef > $(DBF8K_REPORT_BAD)/lane_parasitics/$$corner.spef; \
	done
	$(call dbf8k_expect_failure,$@,$(MAKE) --no-print-directory dbf8k-bad-timing,flat slacks negative)

.PHONY: dbf8k-bad-timing
dbf8k-bad-timing: SHELL = /bin/bash
dbf8k-bad-timing:
	$(call dbf8k_timing,$(DBF8K_REPORT_BAD)/timing,$(DBF8K_REPORT_BAD)/lane_parasitics)

# Clock insertion and skew over both levels, one session a corner
dbf8k-clock-report: dbf8k-report-parasitics
	@mkdir -p $(DBF8K_REPORT_DIR)
	@status=0; for corner in SS TT FF; do \
	    CORNERS=$$corner $(DBF8K_FLAT) scripts/flat_clock_report.tcl > $(DBF8K_REPORT_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    grep -vE "^(read|\[WARNING|\[INFO|generated-by)" $(DBF8K_REPORT_DIR)/clock_$$corner.log; \
	done; exit $$status

# The placed top has no tree
test-dbf8k-clock-report:
	@$(MAKE) --no-print-directory DBF8K_LAYOUT=placed dbf8k-report-parasitics
	$(call dbf8k_expect_failure,$@,env CORNERS=SS TOP_NETLIST=build/dbf8k_top/9_detail_place.v \
	    LANE_NETLIST=$(DBF8K_REPORT_LANE_NETLIST) TOP_PARASITICS=$(DBF8K_REPORTS)/placed/top.spef \
	    LANE_PARASITICS=$(DBF8K_REPORT_LANE_PARASITICS) $(DBF8K_REPORT_PNR_RUN) scripts/flat_clock_report.tcl,no clock tree)

# Stage balance over both levels at SS
dbf8k-stage-balance: dbf8k-report-parasitics
	@REPORT=$(DBF8K_REPORT_DIR)/stage_balance.rpt $(DBF8K_FLAT) scripts/flat_stage_balance.tcl \
	    > $(DBF8K_REPORT_DIR)/stage_balance.log 2>&1; status=$$?; \
	    grep -vE "^(read|\[WARNING|\[INFO|generated-by)" $(DBF8K_REPORT_DIR)/stage_balance.log; exit $$status

# A top register renamed out of the stage map
DBF8K_RENAMED_FLAT = $(call dbf8k_flat,$(DBF8K_REPORT_BAD)/renamed.v,$(DBF8K_REPORT_LANE_NETLIST),$(DBF8K_REPORT_LANE_PARASITICS))

test-dbf8k-stage-balance: dbf8k-report-parasitics
	@mkdir -p $(DBF8K_REPORT_BAD)
	@sed 's/\\u_input\.beat_valid/\\u_spare.beat_valid/g' $(DBF8K_REPORT_TOP).v > $(DBF8K_REPORT_BAD)/renamed.v
	$(call dbf8k_expect_failure,$@,$(DBF8K_RENAMED_FLAT) scripts/flat_stage_balance.tcl,unmapped register u_spare)

# Register fanout through the lane boundary and the clone list of both levels
dbf8k-fanout-report: dbf8k-report-parasitics
	@CLONES=$(DBF8K_REPORT_DIR)/clones.txt REPORT=$(DBF8K_REPORT_DIR)/fanout_over.rpt $(DBF8K_FLAT) \
	    scripts/flat_fanout_report.tcl > $(DBF8K_REPORT_DIR)/fanout.log 2>&1; status=$$?; \
	    grep -vE "^(read|\[WARNING|\[INFO|generated-by)" $(DBF8K_REPORT_DIR)/fanout.log; exit $$status

# Forty more loads on a centre sample port inside the lane, which only a count through the boundary sees
DBF8K_LOADED_FLAT = $(call dbf8k_flat,$(DBF8K_REPORT_TOP).v,$(DBF8K_REPORT_BAD)/lane_loaded.v,$(DBF8K_REPORT_LANE_PARASITICS))

test-dbf8k-fanout-report: dbf8k-report-parasitics
	@mkdir -p $(DBF8K_REPORT_BAD)
	@awk '/^module dbf_lane_block/ {inside = 1} inside && /^endmodule/ { \
	        for (i = 1; i <= 40; i++) print " NAND2x1_ASAP7_75t_R extra_load_" i " (.A(taps[41]), .B(taps[41]));"; \
	        inside = 0 } {print}' $(DBF8K_REPORT_LANE_NETLIST) > $(DBF8K_REPORT_BAD)/lane_loaded.v
	$(call dbf8k_expect_failure,$@,CLONES=$(DBF8K_REPORT_BAD)/clones.txt $(DBF8K_LOADED_FLAT) scripts/flat_fanout_report.tcl,(stage 5) drives)

# SLVT share of all cells of every level and the die's utilization
DBF8K_CELL_SHARES = tclsh scripts/dbf8k_cell_shares.tcl

dbf8k-cell-shares:
	@$(DBF8K_CELL_SHARES) $(DBF8K_REPORT_TOP).v $(DBF8K_REPORT_LANE_NETLIST) $(DBF8K_REPORT_TOP).def \
	    $(DBF8K_REPORT_LANE_VIEWS)/dbf_lane_block.lef

# Every lane cell turned to SLVT
test-dbf8k-cell-shares:
	@mkdir -p $(DBF8K_REPORT_BAD)
	@sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(R|L) /\1SL /' $(DBF8K_REPORT_LANE_NETLIST) > $(DBF8K_REPORT_BAD)/lane_slvt.v
	$(call dbf8k_expect_failure,$@,$(DBF8K_CELL_SHARES) $(DBF8K_REPORT_TOP).v $(DBF8K_REPORT_BAD)/lane_slvt.v \
	    $(DBF8K_REPORT_TOP).def $(DBF8K_REPORT_LANE_VIEWS)/dbf_lane_block.lef,FAIL  SLVT)

# Static IR drop of both levels added at each lane copy, from the sign-off runs' ir checks
DBF8K_IR_SUM = tclsh scripts/dbf8k_ir_sum.tcl

dbf8k-ir-sum:
	@$(DBF8K_IR_SUM) $(DBF8K_TOP_SIGNOFF)/ir $(DBF8K_LANE_SIGNOFF)/ir

# The top's VDD 20 mV lower at the supply pins of one luma lane
test-dbf8k-ir-sum:
	@mkdir -p $(DBF8K_REPORT_BAD)/ir
	@test -f $(DBF8K_TOP_SIGNOFF)/ir/VDD.voltage.csv || (echo "FAIL  cannot run: no $(DBF8K_TOP_SIGNOFF)/ir"; exit 1)
	@cp $(DBF8K_TOP_SIGNOFF)/ir/VSS.voltage.csv $(DBF8K_REPORT_BAD)/ir/
	@awk -F, -v OFS=, '$$1 ~ /u_luma_lane.?.0.?.\.u_lane$$/ {$$NF = sprintf("%.6f", $$NF - 0.020)} {print}' \
	    $(DBF8K_TOP_SIGNOFF)/ir/VDD.voltage.csv > $(DBF8K_REPORT_BAD)/ir/VDD.voltage.csv
	$(call dbf8k_expect_failure,$@,$(DBF8K_IR_SUM) $(DBF8K_REPORT_BAD)/ir $(DBF8K_LANE_SIGNOFF)/ir,lane copy rails over)

# Control outputs after reset, four-state, from an unknown start, on the flat netlist
dbf8k-fourstate:
	@$(DBF8K_FOURSTATE_RUN) $(DBF8K_REPORT_TOP).v $(DBF8K_REPORT_LANE_NETLIST) $(DBF8K_REPORT_DIR)/fourstate

# A top netlist whose reset pin reaches nothing
test-dbf8k-fourstate:
	@mkdir -p $(DBF8K_REPORT_BAD)
	@sed 's/(core_rst_n)/(core_rst_n_open)/g' $(DBF8K_REPORT_TOP).v > $(DBF8K_REPORT_BAD)/reset_open.v
	$(call dbf8k_expect_failure,$@,$(DBF8K_FOURSTATE_RUN) $(DBF8K_REPORT_BAD)/reset_open.v $(DBF8K_REPORT_LANE_NETLIST) \
	    $(DBF8K_REPORT_BAD)/fourstate,unknown control output)

# Shift through every chain of the flat netlist, the lane segments included
dbf8k-scan-shift:
	@$(DBF8K_SCAN_RUN) $(DBF8K_REPORT_TOP).v $(DBF8K_REPORT_LANE_NETLIST) $(DBF8K_REPORT_DIR)/scan_shift

# A lane netlist with the scan enable of its first flop tied low, so every copy breaks its chain
test-dbf8k-scan-shift:
	@mkdir -p $(DBF8K_REPORT_BAD)
	@awk '/^ *[A-Za-z]/ {flop = /^ *SDFH/; name = $$2} flop && !done && /\.SE\(/ && !/\.SE\(spare_[0-9]+_tie_low\)/ \
	    {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1; print "$@: scan enable of " name " tied low" > "/dev/stderr"} {print}' \
	    $(DBF8K_REPORT_LANE_NETLIST) > $(DBF8K_REPORT_BAD)/lane_scan_enable.v
	$(call dbf8k_expect_failure,$@,$(DBF8K_SCAN_RUN) $(DBF8K_REPORT_TOP).v $(DBF8K_REPORT_BAD)/lane_scan_enable.v \
	    $(DBF8K_REPORT_BAD)/scan_shift,wrong  FAIL)

# Equivalence of the top's last netlist with its RTL, the lane copies as boxes
# The lane's own netlist is proved by lane-equivalence.
DBF8K_REPORT_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dbf8k_top.json"))["files"]))')
DBF8K_REPORT_TOP_SYNTH = build/dbf8k_top/synth

dbf8k-equivalence:
	@$(DBF8K_TOP_EQUIV_RUN) $(DBF8K_REPORT_DIR)/equivalence $(DBF8K_REPORT_TOP).v $(DBF8K_REPORT_TOP_SYNTH) \
	    $(DBF8K_REPORT_LANE_VIEWS)/dbf_lane_block_ss.lib $(DBF8K_REPORT_TOP_RTL)

# The top netlist with one XOR turned into an XNOR
test-dbf8k-equivalence:
	@mkdir -p $(DBF8K_REPORT_BAD)
	@awk '!done && /^ *XOR2x2_ASAP7_75t_[A-Z]+ / {sub(/XOR2x2/, "XNOR2x2"); done = 1} {print}' $(DBF8K_REPORT_TOP).v \
	    > $(DBF8K_REPORT_BAD)/xnor.v
	@grep -q "XNOR2x2" $(DBF8K_REPORT_BAD)/xnor.v
	$(call dbf8k_expect_failure,$@,$(DBF8K_TOP_EQUIV_RUN) $(DBF8K_REPORT_BAD)/equivalence $(DBF8K_REPORT_BAD)/xnor.v \
	    $(DBF8K_REPORT_TOP_SYNTH) $(DBF8K_REPORT_LANE_VIEWS)/dbf_lane_block_ss.lib $(DBF8K_REPORT_TOP_RTL),not proved equal)

# Lane power by group and clocked cycle, from the lane's sign-off run (runs/dbf8k_lane_power.rst)
.PHONY: dbf8k-lane-power test-dbf8k-lane-power

dbf8k-lane-power:
	@SIGNOFF_DIR=$(DBF8K_LANE_SIGNOFF_OUT) openroad -no_splash -no_init -threads 4 -exit scripts/lane_power_split.tcl

# The lane's layout with the top's activity, which ends at the lane's pins
test-dbf8k-lane-power:
	@tests/power/test_lane_power_split.sh $(DBF8K_LANE_SIGNOFF_OUT) $(DBF8K_TOP_SIGNOFF_OUT) $(DBF8K_REPORT_BAD)/lane_power

# Workload power of the 8K120 top at TT, from a simulation of its layout netlist (LAYOUT=placed, tree or final)
# The placed and tree databases take placement parasitics and the final layout the sign-off's. The tree
# database's DEF and netlist are written into the workload folder on first use, so the build folder is only
# read. The lane copies count as LANE_MW each, by default the lane sign-off's figure when that run covers
# the same window.
DBF8K_WORKLOAD_DIR = build/dbf8k_workload/$(notdir $(DBF8K_TOP_BUILD))/$(LAYOUT)
DBF8K_WORKLOAD_PLACED = $(DBF8K_TOP_BUILD)/9_detail_place
DBF8K_WORKLOAD_TREE_BASE = $(DBF8K_WORKLOAD_DIR)/10_clock_tree
DBF8K_WORKLOAD_FINAL = $(DBF8K_TOP_BUILD)/final/$(DBF8K_TOP)
DBF8K_WORKLOAD_BASE = $(if $(filter placed,$(LAYOUT)),$(DBF8K_WORKLOAD_PLACED),$(if $(filter tree,$(LAYOUT)),$(DBF8K_WORKLOAD_TREE_BASE),$(DBF8K_WORKLOAD_FINAL)))
DBF8K_WORKLOAD_PARASITICS = $(DBF8K_TOP_SIGNOFF)/parasitics
DBF8K_WORKLOAD_SPEF = $(if $(filter placed tree,$(LAYOUT)),placement,$(DBF8K_WORKLOAD_PARASITICS)/TT.spef)
DBF8K_WORKLOAD_TREE = $(if $(filter placed,$(LAYOUT)),0,1)
DBF8K_WORKLOAD_VCD = $(DBF8K_WORKLOAD_DIR)/workload.vcd
FROM_NS = 9106.396
TO_NS = 11273.100
DBF8K_WORKLOAD_LANE_MW = scripts/dbf8k_lane_mw.py
# Read the lane figure once, on first use
LANE_MW = $(eval LANE_MW := $(shell python3 $(DBF8K_WORKLOAD_LANE_MW) $(DBF8K_LANE_SIGNOFF)/report.json $(FROM_NS) $(TO_NS)))$(LANE_MW)
DBF8K_WORKLOAD_POWER = DEF=$(DBF8K_WORKLOAD_BASE).def SPEF=$(DBF8K_WORKLOAD_SPEF) CLOCK_TREE=$(DBF8K_WORKLOAD_TREE) \
    LANE_VIEWS=$(DBF8K_REPORT_LANE_VIEWS) $(DBF8K_REPORT_PNR_RUN) scripts/dbf8k_workload_power.tcl

.PHONY: dbf8k-workload-sim dbf8k-workload-power test-dbf8k-workload-power

dbf8k-workload-sim:
	@case "$(LAYOUT)" in placed|tree|final) ;; *) echo "dbf8k-workload-sim: LAYOUT is placed, tree or final"; exit 1;; esac
	@mkdir -p $(DBF8K_WORKLOAD_DIR)
	@if [ "$(LAYOUT)" = tree ] && [ ! $(DBF8K_WORKLOAD_BASE).v -nt $(DBF8K_TOP_BUILD)/10_clock_tree.odb ]; then \
	    echo "dbf8k-workload-sim: writing the DEF and netlist of $(DBF8K_TOP_BUILD)/10_clock_tree.odb"; \
	    ln -sf $(abspath $(DBF8K_TOP_BUILD)/10_clock_tree.odb) $(DBF8K_WORKLOAD_BASE).odb; \
	    ODB=$(DBF8K_WORKLOAD_BASE).odb $(DBF8K_REPORT_PNR_RUN) scripts/export_layout.tcl > $(DBF8K_WORKLOAD_DIR)/export.log 2>&1 || \
	        (tail -5 $(DBF8K_WORKLOAD_DIR)/export.log; exit 1); \
	fi
	@FROM_NS=$(FROM_NS) TO_NS=$(TO_NS) THREADS=$(DBF8K_REPORT_THREADS) $(DBF8K_WORKLOAD_RUN) $(DBF8K_WORKLOAD_BASE).v \
	    $(DBF8K_WORKLOAD_DIR) $(DBF8K_WORKLOAD_VCD)

dbf8k-workload-power: dbf8k-workload-sim
	@VCD=$(DBF8K_WORKLOAD_VCD) REPORT=$(DBF8K_WORKLOAD_DIR)/workload_power.rpt LANE_MW=$(LANE_MW) $(DBF8K_WORKLOAD_POWER) \
	    > $(DBF8K_WORKLOAD_DIR)/power.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|dbf8k_workload_power:)" $(DBF8K_WORKLOAD_DIR)/power.log; exit $$status

# A dump whose net names match none of the layout's, as from another netlist
# The test takes the dump of an earlier run where there is one, to avoid a second simulation. The lane figure
# has no part in it.
test-dbf8k-workload-power: DBF8K_REPORT_LOGS = $(DBF8K_WORKLOAD_DIR)/logs
test-dbf8k-workload-power: $(if $(wildcard $(DBF8K_WORKLOAD_VCD)),,dbf8k-workload-sim)
	@mkdir -p $(DBF8K_WORKLOAD_DIR)/bad
	@sed -E 's/^(\$$var [a-z]+ [0-9]+ [^ ]+ )/\1other_/' $(DBF8K_WORKLOAD_VCD) > $(DBF8K_WORKLOAD_DIR)/bad/workload_other.vcd
	$(call dbf8k_expect_failure,$@,VCD=$(DBF8K_WORKLOAD_DIR)/bad/workload_other.vcd \
	    REPORT=$(DBF8K_WORKLOAD_DIR)/bad/workload_power.rpt LANE_MW=0 $(DBF8K_WORKLOAD_POWER),FAIL  .* annotated)
