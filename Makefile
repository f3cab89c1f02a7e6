# Lammergeier-DBF build

include tools/tools.mk

TOP = dbf_top
THREADS = 8
BUILD = build/$(TOP)
SYNTH_DIR = $(BUILD)/synth
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
FLOW = flow/$(TOP)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/$(TOP)_func.sdc
NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED = $(BUILD)/9_detail_place
ROUTED = $(BUILD)/13_route_eco
FINAL_LAYOUT = $(BUILD)/final/$(TOP)
VIEWS = $(BUILD)/views
SIGNOFF_OUT = build/signoff/full
PYTHON_EXE ?= python3
EARLY = build/signoff/$(TOP).early

export BUILD_DIR = $(BUILD)
export THREADS

.PHONY: all synth floorplan place clock-tree global-route route final views signoff picture \
    early check-floorplan equivalence test-equivalence check-route function ci ci-8k60 signoff-8k60 clean FORCE
.DELETE_ON_ERROR:

all: place

# Record the hash of a target's inputs; the file is rewritten only when they change
# Paths in the build folder are written relative to it, so that a copied build folder stays current.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's| $(BUILD)/| BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sum: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(record_inputs)

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis: $(TOP)"
	@$(SYNTH_RUN) $(SYNTH_DIR) $(RTL) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(LOGS)/synth.log || true

# Layout stages, each from the database of the one before
# stage NAME, SCRIPT, INPUTS
define stage
$(STAMPS)/$(1).sum: $(FLOW)/setup.tcl $(FLOW)/$(2).tcl $(SDC) $(3) FORCE
	$$(record_inputs)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	@echo "layout: $(2)"
	@$(PNR_RUN) $(FLOW)/$(2).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_pins,pins,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_pdn,pdn,$(BUILD)/2_pins.odb))
$(eval $(call stage,4_scan_swap,scan_swap,$(BUILD)/3_pdn.odb))
$(eval $(call stage,5_global_place,global_place,$(BUILD)/4_scan_swap.odb))
$(eval $(call stage,6_register_copies,register_copies,$(BUILD)/5_global_place.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(BUILD)/6_register_copies.odb))
$(eval $(call stage,8_repair,repair,$(BUILD)/7_scan_stitch.odb $(LAYOUT_HOOKS)))
$(eval $(call stage,9_detail_place,detail_place,$(BUILD)/8_repair.odb $(FLOW)/spares.tcl))
$(eval $(call stage,10_clock_tree,clock_tree,$(BUILD)/9_detail_place.odb $(LAYOUT_HOOKS)))
$(eval $(call stage,11_global_route,global_route,$(BUILD)/10_clock_tree.odb))
$(eval $(call stage,12_detail_route,detail_route,$(BUILD)/11_global_route.odb))
$(eval $(call stage,13_route_eco,route_eco,$(BUILD)/12_detail_route.odb $(LAYOUT_HOOKS)))

# The stage scripts write the DEF and netlist beside the database. The empty recipes make make read their
# dates again after the stage runs; without one, a GDS stayed older than its new DEF and was not streamed.
$(PLACED).def $(PLACED).v $(BUILD)/spare_clusters.txt: $(PLACED).odb ;

$(ROUTED).def $(ROUTED).v: $(ROUTED).odb ;

# Final layout with fill, its netlist and GDS
final: $(FINAL_LAYOUT).gds $(FINAL_LAYOUT).v

$(STAMPS)/final.sum: $(FLOW)/setup.tcl $(FLOW)/final.tcl $(ROUTED).odb FORCE
	$(record_inputs)

$(FINAL_LAYOUT).odb: $(STAMPS)/final.sum
	@mkdir -p $(@D) $(LOGS)
	@echo "layout: final"
	@$(PNR_RUN) $(FLOW)/final.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; exit 1)

$(FINAL_LAYOUT).def $(FINAL_LAYOUT).v: $(FINAL_LAYOUT).odb ;

$(FINAL_LAYOUT).gds: %.gds: %.def $(FLOW)/stream_gds.py
	@echo "stream: $@"
	@$(PYTHON_EXE) $(FLOW)/stream_gds.py $< $@ > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; exit 1)
	@grep "vias in the GDS" $(@D)/stream.log

# Clean rebuild to GDS, the whole sign-off and the project's own reports
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# The reports and the views run even when the sign-off fails, and the target fails if any of them does.
# A line that calls make runs even under make -n, so such lines call make alone. The sign-off runs and
# every removal stand on lines of their own, and each step that passed is written to a step log.
SIGNOFF_STEPS_8K60 = build/signoff/steps_8k60.txt

signoff: signoff-8k60 dbf8k-signoff

signoff-8k60:
	$(MAKE) clean
	$(MAKE) final
	@mkdir -p build/signoff; : > $(SIGNOFF_STEPS_8K60)
	-signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) && echo "PASS  signoff" >> $(SIGNOFF_STEPS_8K60)
	-@$(MAKE) --no-print-directory -k STEP_LOG=$(SIGNOFF_STEPS_8K60) passed-reports passed-views passed-check-views \
	    passed-report-tests
	@echo "8K60 sign-off steps:"
	$(call summarize_steps,$(SIGNOFF_STEPS_8K60),signoff reports views check-views report-tests)

# Record a step that passed in STEP_LOG
passed-%: %
	@echo "PASS  $*" >> $(STEP_LOG)

# List each step as passed or failed from a step log, and fail if any failed
# summarize_steps LOG, STEPS
define summarize_steps
	@failed=0; for step in $(2); do \
	    if grep -qx "PASS  $$step" $(1); then echo "PASS  $$step"; else echo "FAIL  $$step"; failed=1; fi; \
	done; exit $$failed
endef

floorplan: $(BUILD)/4_scan_swap.odb

place: $(PLACED).odb

clock-tree: $(BUILD)/10_clock_tree.odb

global-route: $(BUILD)/11_global_route.odb

route: $(ROUTED).odb

# Pictures of the placed and the routed layout, and of the spare clusters
picture: doc/layout_placed.png doc/layout.png doc/spare_cells.png

doc/spare_cells.png: $(FINAL_LAYOUT).def $(BUILD)/reports/spares.txt scripts/spare_picture.py
	@echo "picture: $@"
	@$(PYTHON_EXE) scripts/spare_picture.py $(FINAL_LAYOUT).def $(BUILD)/reports/spares.txt $@

doc/layout.png: $(FINAL_LAYOUT).def $(FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen DEF=$(FINAL_LAYOUT).def IMAGE=$(BUILD)/layout_full.png openroad -exit $(FLOW)/picture.tcl > $(LOGS)/picture_routed.log 2>&1
	@convert $(BUILD)/layout_full.png -resize 840x -colors 64 $@

doc/layout_placed.png: $(PLACED).def $(FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen DEF=$(PLACED).def IMAGE=$(BUILD)/layout_placed_full.png openroad -exit $(FLOW)/picture.tcl > $(LOGS)/picture.log 2>&1
	@convert $(BUILD)/layout_placed_full.png -resize 840x -colors 64 $@

# Early sign-off on the placed layout
early: $(PLACED).def
	signoff run signoff/$(TOP).toml --early $(PLACED).def --out $(EARLY)

# Floorplan and scan targets, and the same check on a layout that must fail it
check-floorplan: $(PLACED).def
	@DEF=$(PLACED).def openroad -exit -no_init scripts/check_floorplan.tcl
	@echo "check-floorplan: a memory turned to R90 must fail"
	@awk '!done && /fakeram7_256x256/ {sub(/ (N|FN) ;/, " W ;"); done = 1} {print}' $(PLACED).def > $(BUILD)/broken.def
	@if DEF=$(BUILD)/broken.def openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_broken.log 2>&1; then \
	    echo "check-floorplan: the broken layout passed"; exit 1; \
	else \
	    grep FAIL $(LOGS)/check_broken.log | head -3; echo "check-floorplan: the broken layout failed as it must"; \
	fi

# Memory setup and hold checks under the derates of every constraint file and of the views check
MEMORY_CHECK_FILES = constraints/dbf_top_func.sdc constraints/dbf_top_shift.sdc constraints/dbf8k_top_func.sdc \
    constraints/dbf8k_top_shift.sdc scripts/check_views.tcl

.PHONY: memory-checks test-memory-checks

memory-checks:
	@mkdir -p $(LOGS)
	@status=0; for file in $(MEMORY_CHECK_FILES); do \
	    SDC=$$file $(PNR_RUN) scripts/memory_checks.tcl > $(LOGS)/memory_checks.log 2>&1 || status=1; \
	    grep -E "^(FAIL|memory checks)" $(LOGS)/memory_checks.log; \
	done; exit $$status

# The functional constraints without their check derates
test-memory-checks:
	@mkdir -p $(BAD)
	@grep -v -- "-cell_check" $(SDC) > $(BAD)/no_check_derate.sdc
	$(call expect_failure,$@,SDC=$(BAD)/no_check_derate.sdc $(PNR_RUN) scripts/memory_checks.tcl,FAIL  u_line/wd_in)

# Equivalence of the routed netlist with the RTL
equivalence: $(FINAL_LAYOUT).v $(NETLIST)
	@$(EQUIV_RUN) $(BUILD)/equivalence $(FINAL_LAYOUT).v $(SYNTH_DIR) $(RTL)

# The same netlist against a copy of the RTL whose status packet leaves out bit 24, the start_in_config flag
EQUIV_BAD_RTL = $(BAD)/equivalence_rtl

test-equivalence: $(FINAL_LAYOUT).v $(NETLIST)
	@rm -rf $(EQUIV_BAD_RTL) && mkdir -p $(EQUIV_BAD_RTL)
	@cp --parents $(RTL) $(EQUIV_BAD_RTL)
	@sed -i 's/status_data\[24:16\] = status_flags;/status_data[23:16] = status_flags[7:0];/' $(EQUIV_BAD_RTL)/rtl/dbf_output.sv
	@grep -q "status_data\[23:16\] = status_flags\[7:0\];" $(EQUIV_BAD_RTL)/rtl/dbf_output.sv || \
	    (echo "$@: the status line of rtl/dbf_output.sv was not found"; exit 1)
	$(call expect_failure,$@,$(EQUIV_RUN) $(BAD)/equivalence $(FINAL_LAYOUT).v $(SYNTH_DIR) $(addprefix $(EQUIV_BAD_RTL)/,$(RTL)),m_axis_tdata\[24\])

# Slack, router violations and overflow of the routed layout, against the open items
check-route: $(FINAL_LAYOUT).odb
	@python3 scripts/check_route.py signoff/pending $(BUILD)/reports/global_route.txt $(BUILD)/reports/route_summary.txt

# Project, design, testbench, coverage and mutation checks of the sign-off command
FUNCTION = build/signoff/$(TOP).function

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(FUNCTION)

# What CI runs: the two parts side by side, each in its own make, with its log printed when both are done
# Each part runs its steps in order, so that its thread count stays as pinned.
CI_LOGS = build/ci

ci:
	@mkdir -p $(CI_LOGS)
	@echo "ci: the 8K60 and 8K120 parts side by side, logs in $(CI_LOGS)"
	@($(MAKE) --no-print-directory -j1 ci-8k60 > $(CI_LOGS)/8k60.log 2>&1; echo $$? > $(CI_LOGS)/8k60.status) & \
	($(MAKE) --no-print-directory -j1 ci-8k120 > $(CI_LOGS)/8k120.log 2>&1; echo $$? > $(CI_LOGS)/8k120.status) & \
	wait
	@for part in 8k60 8k120; do \
	    echo "ci: ---- $$part ----"; cat $(CI_LOGS)/$$part.log; \
	    echo "ci: $$part exit status $$(cat $(CI_LOGS)/$$part.status)"; \
	done
	@test "$$(cat $(CI_LOGS)/8k60.status)" = 0 && test "$$(cat $(CI_LOGS)/8k120.status)" = 0

# What CI runs for the 8K60 part
# The gate and early-write checks catch the two mutants that survive the testbench runs.
ci-8k60: function memory-checks test-memory-checks gate-check test-gate-check early-write test-early-write reset-write \
    test-reset-write frame-lines test-frame-lines linebuf-lanes test-linebuf-lanes synth floorplan place early check-floorplan route final check-route equivalence test-equivalence

clean:
	rm -rf $(BUILD)

# Project reports
# These cover the targets that the sign-off command does not measure, on the final layout and the
# parasitics of the sign-off run. LAYOUT=placed runs them on the placed database, on placement estimates.
LAYOUT = final
PARASITICS = $(SIGNOFF_OUT)/parasitics
REPORTS = $(BUILD)/reports
BAD = $(BUILD)/bad
REPORT_BASE = $(if $(filter placed,$(LAYOUT)),$(PLACED),$(FINAL_LAYOUT))
BALANCE_SPEF = $(if $(filter placed,$(LAYOUT)),placement,$(PARASITICS)/SS.spef)
FOURSTATE_DESIGN = $(REPORT_BASE).v
SPARE_REGISTERS = $(dir $(REPORT_BASE))registers.txt
REPORT_TARGETS = clock-report stage-balance fanout-report slvt-share fourstate scan-shift shift-power scan-enable-arrival \
    check-final spare-report
REPORT_TESTS = $(addprefix test-,$(REPORT_TARGETS))

.PHONY: reports report-tests $(REPORT_TARGETS) $(REPORT_TESTS)

# Run every report, then list the results
reports:
	@mkdir -p $(LOGS); : > $(LOGS)/reports.txt
	-@$(MAKE) --no-print-directory -k STEP_LOG=$(LOGS)/reports.txt $(addprefix passed-,$(REPORT_TARGETS))
	@echo "reports on the $(LAYOUT) layout:"
	$(call summarize_steps,$(LOGS)/reports.txt,$(REPORT_TARGETS))

report-tests: $(REPORT_TESTS)

# Run a check on a bad input, which must fail with the given text
# expect_failure NAME, COMMAND, TEXT
define expect_failure
	@mkdir -p $(LOGS)
	@echo "$(1): a bad input must fail"
	@if $(2) > $(LOGS)/$(1).log 2>&1; then echo "$(1): the bad input passed"; exit 1; fi
	@grep -q "$(3)" $(LOGS)/$(1).log || (tail -5 $(LOGS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1)
	@grep -m 3 "$(3)" $(LOGS)/$(1).log; echo "$(1): the bad input failed as it must"
endef

# Clock insertion and skew, one session a corner
clock-report:
	@status=0; for corner in SS TT FF; do \
	    DEF=$(REPORT_BASE).def CORNER=$$corner SPEF=$(PARASITICS)/$$corner.spef $(PNR_RUN) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# The placed layout has no tree
test-clock-report:
	$(call expect_failure,$@,DEF=$(PLACED).def CORNER=SS SPEF=$(PARASITICS)/SS.spef $(PNR_RUN) scripts/clock_report.tcl,no clock tree)

# Stage balance at SS
stage-balance:
	@DEF=$(REPORT_BASE).def SPEF=$(BALANCE_SPEF) REGISTERS=$(SPARE_REGISTERS) REPORT=$(REPORTS)/stage_balance.rpt \
	    $(PNR_RUN) scripts/stage_balance.tcl

# A register renamed out of the stage map
test-stage-balance:
	@mkdir -p $(BAD)
	@sed 's/u_input\.beat_valid/u_spare.beat_valid/g' $(REPORT_BASE).def > $(BAD)/renamed.def
	$(call expect_failure,$@,DEF=$(BAD)/renamed.def SPEF=placement REGISTERS=$(SPARE_REGISTERS) $(PNR_RUN) scripts/stage_balance.tcl,unmapped register u_spare)

# Register fanout and the clone list
fanout-report:
	@DEF=$(REPORT_BASE).def REGISTERS=$(SPARE_REGISTERS) CLONES=$(REPORTS)/clones.txt REPORT=$(REPORTS)/fanout.rpt \
	    $(PNR_RUN) scripts/fanout_report.tcl

# A thousand more loads on the output valid register, more than any register drives
test-fanout-report:
	@mkdir -p $(BAD)
	@awk -v pin='( u_output.m_axis_tvalid$$_DFF_P_ QN )' ' \
	    /^COMPONENTS [0-9]+ ;/ { \
	        print "COMPONENTS " $$2 + 1000 " ;"; \
	        for (i = 1; i <= 1000; i++) print "    - extra_load_" i " NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"; \
	        next \
	    } \
	    (at = index($$0, pin)) { \
	        loads = ""; \
	        for (i = 1; i <= 1000; i++) loads = loads " ( extra_load_" i " A )"; \
	        $$0 = substr($$0, 1, at + length(pin) - 1) loads substr($$0, at + length(pin)) \
	    } \
	    { print }' $(REPORT_BASE).def > $(BAD)/loaded.def
	$(call expect_failure,$@,DEF=$(BAD)/loaded.def REGISTERS=$(SPARE_REGISTERS) CLONES=$(BAD)/clones.txt $(PNR_RUN) scripts/fanout_report.tcl,m_axis_tvalid.*drives)

# SLVT share of the netlist
slvt-share:
	@tclsh scripts/slvt_share.tcl $(REPORT_BASE).v

# Every cell turned to SLVT
test-slvt-share:
	@mkdir -p $(BAD)
	@sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(R|L) /\1SL /' $(REPORT_BASE).v > $(BAD)/slvt.v
	$(call expect_failure,$@,tclsh scripts/slvt_share.tcl $(BAD)/slvt.v,FAIL  SLVT)

# Control outputs after reset, four-state, from an unknown start
fourstate:
	@$(FOURSTATE_RUN) $(FOURSTATE_DESIGN) $(BUILD)/fourstate

# A netlist whose reset pin reaches nothing
test-fourstate:
	@mkdir -p $(BAD)
	@sed 's/(core_rst_n)/(core_rst_n_open)/g' $(REPORT_BASE).v > $(BAD)/reset_open.v
	$(call expect_failure,$@,$(FOURSTATE_RUN) $(BAD)/reset_open.v $(BAD)/fourstate,unknown control output)

# Shift through every scan chain, dumping the block's nets once the chains are full
scan-shift:
	@$(SCAN_RUN) $(REPORT_BASE).v $(BUILD)/scan_shift $(BUILD)/scan_shift/shift.vcd

# A netlist with one scan enable tied low, on the first flop that is not an unused spare
# An unused spare has its scan enable on its cluster's tie net.
test-scan-shift:
	@mkdir -p $(BAD)
	@awk '/^ *[A-Za-z]/ {flop = /^ *SDFH/; name = $$2} flop && !done && /\.SE\(/ && !/\.SE\(spare_[0-9]+_tie_low\)/ \
	    {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1; print "$@: scan enable of " name " tied low" > "/dev/stderr"} {print}' \
	    $(REPORT_BASE).v > $(BAD)/scan_enable.v
	$(call expect_failure,$@,$(SCAN_RUN) $(BAD)/scan_enable.v $(BAD)/scan_shift,wrong  FAIL)

# Floorplan, layers and chains on the final layout, with its routing required
check-final:
	@DEF=$(REPORT_BASE).def ROUTED=$(if $(filter placed,$(LAYOUT)),0,1) $(PNR_RUN) scripts/check_floorplan.tcl

# A signal wire on M8
test-check-final:
	@mkdir -p $(BAD)
	@awk '/^NETS [0-9]+ ;/ {print "NETS " $$2 + 1 " ;"; print "    - high_wire + ROUTED M8 ( 20000 20000 ) ( 60000 * ) + USE SIGNAL ;"; next} {print}' \
	    $(REPORT_BASE).def > $(BAD)/high_wire.def
	$(call expect_failure,$@,DEF=$(BAD)/high_wire.def $(PNR_RUN) scripts/check_floorplan.tcl,FAIL  signal routing)

# Two GDS files compared as layouts and record by record, apart from their dates
# Call it as make gds-compare GDS_A=FILE GDS_B=FILE. The stream scripts write no dates, so a GDS streamed
# again from a release's DEF must pass against that release's GDS.
GDS_COMPARE = $(PYTHON_EXE) scripts/gds_compare.py
GDS_TEST = $(FINAL_LAYOUT).gds

.PHONY: gds-compare test-gds-compare

gds-compare:
	@test -n "$(GDS_A)" && test -n "$(GDS_B)" || (echo "gds-compare: FAIL, give GDS_A and GDS_B"; exit 1)
	@$(GDS_COMPARE) $(GDS_A) $(GDS_B)

# A copy with one shape of the top cell moved by 10 nm, and a copy with another library name
test-gds-compare:
	@mkdir -p $(BAD)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	    shape = next(shape for index in layout.layer_indexes() for shape in top.each_shape(index)); \
	    shape.transform(db.DTrans(0, 0.01)); layout.write(sys.argv[2])' $(GDS_TEST) $(BAD)/shape_moved.gds
	$(call expect_failure,$@-moved,$(GDS_COMPARE) $(GDS_TEST) $(BAD)/shape_moved.gds,FAIL  layout)
	@$(PYTHON_EXE) -c 'import sys; data = open(sys.argv[1], "rb").read(); \
	    open(sys.argv[2], "wb").write(data.replace(b"\x02\x06LIB\x00", b"\x02\x06OLD\x00", 1))' $(GDS_TEST) $(BAD)/library_renamed.gds
	$(call expect_failure,$@-library,$(GDS_COMPARE) $(GDS_TEST) $(BAD)/library_renamed.gds,FAIL  records)

# Spare-cell pool against the plan that the flow wrote when it inserted the pool
SPARE_PLAN = $(BUILD)/spare_clusters.txt
SPARE_REPORT = SPARE_PLAN=$(SPARE_PLAN) REGISTERS=$(SPARE_REGISTERS) $(PNR_RUN) scripts/spare_report.tcl

.PHONY: spare-report test-spare-report

spare-report:
	@DEF=$(REPORT_BASE).def REPORT=$(REPORTS)/spare_report.rpt SPARE_LIST=$(REPORTS)/spares.txt $(SPARE_REPORT)

# Layouts with one spare moved by 20 um, one unused spare output wired to a port net, and one spare removed
test-spare-report:
	@mkdir -p $(BAD)
	@awk '/^ *- spare_05_nand2_0 / {for (i = 1; i <= NF; i++) if ($$i == "(") {$$(i + 1) += 20000; break}} {print}' \
	    $(REPORT_BASE).def > $(BAD)/spare_moved.def
	$(call expect_failure,$@-moved,DEF=$(BAD)/spare_moved.def $(SPARE_REPORT),FAIL  every spare within)
	@awk '/^NETS / {nets = 1} nets && !done && sub(/^ *- m_axis_tvalid /, "    - m_axis_tvalid ( spare_05_inv_x2_0 Y ) ") {done = 1} {print}' \
	    $(REPORT_BASE).def > $(BAD)/spare_connected.def
	$(call expect_failure,$@-connected,DEF=$(BAD)/spare_connected.def $(SPARE_REPORT),FAIL  every unused spare output open)
	@awk '/^COMPONENTS [0-9]+ ;/ {print "COMPONENTS " $$2 - 1 " ;"; next} /^ *- spare_05_flop_1 / {next} \
	    {gsub(/ \( spare_05_flop_1 [A-Z]+ \)/, ""); print}' $(REPORT_BASE).def > $(BAD)/spare_missing.def
	$(call expect_failure,$@-missing,DEF=$(BAD)/spare_missing.def $(SPARE_REPORT),FAIL  every planned spare)

# Metal-only trial on a copy of the final layout, judged by the frozen check of its own configuration
SPARE_TRIAL = $(BUILD)/spare_trial

.PHONY: spare-trial

spare-trial: $(FINAL_LAYOUT).odb
	@mkdir -p $(LOGS)
	@echo "layout: spare trial"
	@$(PNR_RUN) $(FLOW)/spare_trial.tcl > $(LOGS)/spare_trial.log 2>&1 || (tail -20 $(LOGS)/spare_trial.log; exit 1)
	@grep "^trial:" $(LOGS)/spare_trial.log
	@$(PYTHON_EXE) $(FLOW)/stream_gds.py $(SPARE_TRIAL)/$(TOP).def $(SPARE_TRIAL)/$(TOP).gds > $(LOGS)/spare_trial_stream.log 2>&1 || \
	    (tail -20 $(LOGS)/spare_trial_stream.log; exit 1)
	@grep "vias in the GDS" $(LOGS)/spare_trial_stream.log
	signoff run signoff/$(TOP)_spare_trial.toml --only frozen --out build/signoff/spare_trial

# Power in the scan shift mode at TT, on the activity of the scan shift simulation
SHIFT_SPEF = $(if $(filter placed,$(LAYOUT)),placement,$(PARASITICS)/TT.spef)
SHIFT_POWER = DEF=$(REPORT_BASE).def SPEF=$(SHIFT_SPEF) $(PNR_RUN) scripts/shift_power.tcl

.PHONY: shift-power test-shift-power

shift-power: scan-shift
	@VCD=$(BUILD)/scan_shift/shift.vcd REPORT=$(REPORTS)/shift_power.rpt $(SHIFT_POWER)

# A dump whose net names match none of the layout's, as from another netlist
test-shift-power: scan-shift
	@mkdir -p $(BAD)
	@sed -E 's/^(\$$var [a-z]+ [0-9]+ [^ ]+ )/\1other_/' $(BUILD)/scan_shift/shift.vcd > $(BAD)/shift_other.vcd
	$(call expect_failure,$@,VCD=$(BAD)/shift_other.vcd REPORT=$(BAD)/shift_power.rpt $(SHIFT_POWER),scan register outputs have no activity)

# Power at TT on the workload, from a simulation of the layout netlist
# LAYOUT=tree takes the clock tree database, whose DEF and netlist are written beside it on first use.
WORKLOAD_BASE = $(if $(filter placed,$(LAYOUT)),$(PLACED),$(if $(filter tree,$(LAYOUT)),$(BUILD)/10_clock_tree,$(FINAL_LAYOUT)))
WORKLOAD_SPEF = $(if $(filter placed tree,$(LAYOUT)),placement,$(PARASITICS)/TT.spef)
WORKLOAD_TREE = $(if $(filter placed,$(LAYOUT)),0,1)
WORKLOAD_DIR = $(BUILD)/workload/$(LAYOUT)
WORKLOAD_VCD = $(WORKLOAD_DIR)/workload.vcd
WORKLOAD_POWER = DEF=$(WORKLOAD_BASE).def SPEF=$(WORKLOAD_SPEF) CLOCK_TREE=$(WORKLOAD_TREE) $(PNR_RUN) scripts/workload_power.tcl

.PHONY: workload-sim workload-power test-workload-power

workload-sim:
	@mkdir -p $(LOGS)
	@if [ "$(LAYOUT)" = tree ] && [ ! $(WORKLOAD_BASE).v -nt $(WORKLOAD_BASE).odb ]; then \
	    echo "workload-sim: writing the DEF and netlist of $(WORKLOAD_BASE).odb"; \
	    ODB=$(WORKLOAD_BASE).odb $(PNR_RUN) scripts/export_layout.tcl > $(LOGS)/export_tree.log 2>&1 || \
	        (tail -5 $(LOGS)/export_tree.log; exit 1); \
	fi
	@$(WORKLOAD_RUN) $(WORKLOAD_BASE).v $(WORKLOAD_DIR) $(WORKLOAD_VCD)

workload-power: workload-sim
	@VCD=$(WORKLOAD_VCD) REPORT=$(REPORTS)/workload_power.rpt $(WORKLOAD_POWER)

# A dump whose net names match none of the layout's, as from another netlist
# The test takes the dump of an earlier workload-power run where there is one, to avoid a second simulation.
test-workload-power: $(if $(wildcard $(WORKLOAD_VCD)),,workload-sim)
	@mkdir -p $(BAD)
	@sed -E 's/^(\$$var [a-z]+ [0-9]+ [^ ]+ )/\1other_/' $(WORKLOAD_VCD) > $(BAD)/workload_other.vcd
	$(call expect_failure,$@,VCD=$(BAD)/workload_other.vcd REPORT=$(BAD)/workload_power.rpt $(WORKLOAD_POWER),FAIL  .* annotated)

# Latest arrival of scan_en at the scan enable pins at SS, from the port with no input delay
SCAN_ENABLE_SPEF = $(if $(filter placed,$(LAYOUT)),placement,$(PARASITICS)/SS.spef)

.PHONY: scan-enable-arrival test-scan-enable-arrival

scan-enable-arrival:
	@DEF=$(REPORT_BASE).def SPEF=$(SCAN_ENABLE_SPEF) REPORT=$(REPORTS)/scan_enable_arrival.rpt $(PNR_RUN) \
	    scripts/scan_enable_arrival.tcl

# A scan enable port that the layout does not have
test-scan-enable-arrival:
	$(call expect_failure,$@,DEF=$(REPORT_BASE).def SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE=scan_enable $(PNR_RUN) scripts/scan_enable_arrival.tcl,no port)

# Hand-off views of the final layout, one timing session a corner
# They take the parasitics and the GDS of the sign-off run, and the clone list and stage balance of the
# project reports.
VIEW_FILES = $(addprefix $(VIEWS)/$(TOP), .gds .v _memories.v .lef _ss.lib _ff.lib _ss.spef _tt.spef _ff.spef \
    _func.sdc _shift.sdc _spares.txt) $(VIEWS)/clones.txt $(VIEWS)/stage_balance.rpt
VIEW_SESSION = PARASITICS=$(PARASITICS) $(PNR_RUN)

.PHONY: check-views test-check-views

views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

$(VIEWS)/$(TOP).gds: $(FINAL_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(FINAL_LAYOUT).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/clones.txt: $(REPORTS)/clones.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP)_spares.txt: $(REPORTS)/spares.txt
	@mkdir -p $(@D)
	cp $< $@

# Put the stage definitions of the specification ahead of the measured report
$(VIEWS)/stage_balance.rpt: $(REPORTS)/stage_balance.rpt doc/specification.rst
	@mkdir -p $(@D)
	@awk '/^Pipeline$$/ {on = 1} /^The reciprocal table/ {on = 0} on' doc/specification.rst > $@.new
	@grep -q "^Stage  Registers" $@.new || (echo "views: no stage table in doc/specification.rst"; exit 1)
	@cat $< >> $@.new && mv $@.new $@
	@echo "views: wrote $@"

# spef_view CORNER, SIGN-OFF CORNER
define spef_view
$(VIEWS)/$(TOP)_$(1).spef: $(PARASITICS)/$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call spef_view,ss,SS))
$(eval $(call spef_view,tt,TT))
$(eval $(call spef_view,ff,FF))

# The timing models are written without the port drivers, which would add the driving cell's
# delay to every arc of the model.
$(VIEWS)/model.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_memories.v &: $(FINAL_LAYOUT).odb $(VIEWS)/model.sdc \
        $(FLOW)/views.tcl $(PARASITICS)/SS.spef
	@mkdir -p $(LOGS)
	@echo "views: ss (model, abstract, memories)"
	@CORNERS=ss $(VIEW_SESSION) $(FLOW)/views.tcl > $(LOGS)/views_ss.log 2>&1 || (tail -20 $(LOGS)/views_ss.log; exit 1)

$(VIEWS)/$(TOP)_ff.lib: $(FINAL_LAYOUT).odb $(VIEWS)/model.sdc $(FLOW)/views.tcl $(PARASITICS)/FF.spef
	@mkdir -p $(LOGS)
	@echo "views: ff (model)"
	@CORNERS=ff $(VIEW_SESSION) $(FLOW)/views.tcl > $(LOGS)/views_ff.log 2>&1 || (tail -20 $(LOGS)/views_ff.log; exit 1)

# Port budgets as numbers, the -max ones from the slow corner and the -min ones from the fast corner
$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: $(FINAL_LAYOUT).odb $(FLOW)/views_sdc.tcl \
        constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(PARASITICS)/SS.spef $(PARASITICS)/FF.spef
	@mkdir -p $(@D) $(LOGS)
	@rm -f $(VIEWS)/clock_arrival_*.txt
	@for corner in ss ff; do \
	    echo "views: $$corner (port budgets)"; \
	    CORNERS=$$corner $(VIEW_SESSION) $(FLOW)/views_sdc.tcl > $(LOGS)/views_sdc_$$corner.log 2>&1 || \
	        (tail -20 $(LOGS)/views_sdc_$$corner.log; exit 1) || exit 1; \
	done
	@grep -h "^views:" $(LOGS)/views_sdc_ss.log $(LOGS)/views_sdc_ff.log

# Views against the layout, the sign-off run and the flat timing at SS and FF
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --pnr "$(PNR_RUN)" --layout $(FINAL_LAYOUT) \
    --signoff $(dir $(PARASITICS)) --reports $(REPORTS) --work $(BUILD)/views_check

check-views: views
	@$(CHECK_VIEWS) $(VIEWS)

# A pin moved along its edge in the abstract, and a setup arc 30 ps shorter in the slow model
test-check-views: views
	@rm -rf $(BAD)/views_pin $(BAD)/views_arc
	@mkdir -p $(BAD)
	@cp -rs $(abspath $(VIEWS)) $(BAD)/views_pin
	@rm $(BAD)/views_pin/$(TOP).lef
	@awk '/^  PIN core_clk$$/ {pin = 1} pin && /^ *RECT / {$$2 += 1; $$4 += 1; $$0 = "        " $$0; pin = 0} {print}' \
	    $(VIEWS)/$(TOP).lef > $(BAD)/views_pin/$(TOP).lef
	$(call expect_failure,$@-pin,$(CHECK_VIEWS) $(BAD)/views_pin,FAIL  pin core_clk)
	@cp -rs $(abspath $(VIEWS)) $(BAD)/views_arc
	@rm $(BAD)/views_arc/$(TOP)_ss.lib
	@awk '/^    pin\("core_rst_n"\)/ {pin = 1} /^    }/ {pin = 0} /timing\(\)/ {arc = 0} \
	    pin && /timing_type : setup_rising/ {arc = 1} arc && /values\(/ {shift = 1} \
	    shift { \
	        line = ""; \
	        while (match($$0, /-?[0-9]+(\.[0-9]+)?/)) { \
	            line = line substr($$0, 1, RSTART - 1) sprintf("%.2f", substr($$0, RSTART, RLENGTH) - 30); \
	            $$0 = substr($$0, RSTART + RLENGTH) \
	        } \
	        print line $$0; if (!/\\$$/) shift = 0; next \
	    } \
	    {print}' $(VIEWS)/$(TOP)_ss.lib > $(BAD)/views_arc/$(TOP)_ss.lib
	$(call expect_failure,$@-arc,$(CHECK_VIEWS) $(BAD)/views_arc,FAIL  setup core_rst_n)

# Proofs that two surviving mutants change no output, outside CI
PROOFS = $(BUILD)/proofs

.PHONY: mutant-proofs test-mutant-proofs

mutant-proofs:
	@proofs/prove_mutant.sh packet_hold rtl/dbf_frame_ctrl.sv proofs/packet_hold.sed $(PROOFS)
	@proofs/prove_mutant.sh loaded_group rtl/dbf_dither.sv proofs/loaded_group.sed $(PROOFS)

# Mutants of the same lines that do change the outputs
test-mutant-proofs:
	$(call expect_failure,$@-packet_hold,proofs/prove_mutant.sh packet_hold rtl/dbf_frame_ctrl.sv proofs/packet_hold_bad.sed $(BAD)/proofs,failed assertion)
	$(call expect_failure,$@-loaded_group,proofs/prove_mutant.sh loaded_group rtl/dbf_dither.sv proofs/loaded_group_bad.sed $(BAD)/proofs,failed assertion)

# Clock edges of every gate against its enable, on the workload
GATE_CHECK = $(BUILD)/gate_check

.PHONY: gate-check test-gate-check

gate-check:
	@tests/power/run_gate_check.sh $(GATE_CHECK)

# The channel gate held open by its test enable
test-gate-check:
	$(call expect_failure,$@,tests/power/run_gate_check.sh $(BAD)/gate_check rtl/dbf_linebuf.sv tests/power/channel_gate_open.sed,FAIL  clock gate dbf_tb.dut.u_linebuf.u_gate_channel)

# Early write of a short line held off by one-beat lines, with the write order checked
EARLY_WRITE = $(BUILD)/early_write

.PHONY: early-write test-early-write

early-write:
	@tests/linebuf/run_early_write.sh $(EARLY_WRITE)

# The early write of macro 6 never dropped
test-early-write:
	$(call expect_failure,$@,tests/linebuf/run_early_write.sh $(BAD)/early_write rtl/dbf_linebuf.sv tests/linebuf/early_cancel_macro6.sed,early write lands over its full word)

# Pattern writes in the cycle before core_rst_n falls and in its first low cycle, with the pattern memory checked
RESET_WRITE = $(BUILD)/reset_write

.PHONY: reset-write test-reset-write

reset-write:
	@tests/reset_write/run_reset_write.sh $(RESET_WRITE)

# A write in flight dropped by the reset, and a write of the first reset cycle let through
test-reset-write:
	$(call expect_failure,$@-lost,tests/reset_write/run_reset_write.sh $(BAD)/reset_write_lost rtl/dbf_dither.sv \
	    tests/reset_write/write_lost.sed,pattern write before the reset lost)
	$(call expect_failure,$@-landed,tests/reset_write/run_reset_write.sh $(BAD)/reset_write_landed rtl/dbf_config.sv \
	    tests/reset_write/write_landed.sed,pattern write in the reset landed)

# Directed tests of long open-ended frames and of the line buffer at four lanes
include tests/faults.mk

# The 8K120 part
include dbf8k.mk
include scripts/worst_paths.mk
