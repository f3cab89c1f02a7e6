# Lammergeier-DBF 8K120 part

# The part keeps the function of the 8K60 part, so its cases come from that model at four lanes
DBF8K_CASES = tests/cases/8k120
DBF8K_FUNCTION = build/signoff/dbf8k_top.function
LANE_FUNCTION = build/signoff/dbf_lane_block.function

.PHONY: dbf8k-cases dbf8k-function ci-8k120

dbf8k-cases:
	@python3 model/gen_cases_8k120.py

# Lock, design and bench checks of both levels, with coverage and mutants of the top's bench
# The lane is tested where it stands, so its bench is the top's and its mutants are drawn at the top.
dbf8k-function:
	signoff run signoff/dbf8k_top.toml --only lock,design,bench,coverage,mutants --out $(DBF8K_FUNCTION)
	signoff run signoff/dbf_lane_block.toml --only lock,design,bench --out $(LANE_FUNCTION)

# Flows of the lane block and the top
include tools/dbf8k.mk
include flow/dbf_lane_block/lane.mk
include flow/dbf8k_top/top.mk
include scripts/dbf8k_views.mk

# Checks across both levels, which the sign-off command does not make
include scripts/dbf8k_reports.mk
include scripts/sustained.mk

# Clean rebuild of both levels to GDS, the whole sign-off of each, the checks across them and the top's views
# The lane is signed off first, because the top's levels check reads its run. SIGNOFF_ARGS passes on as
# for the 8K60 part (--release, --record).
DBF8K_LANE_SIGNOFF_OUT = build/signoff/dbf_lane_block.full
DBF8K_TOP_SIGNOFF_OUT = build/signoff/dbf8k_top.full

.PHONY: dbf8k-signoff

DBF8K_SIGNOFF_STEPS = build/signoff/steps_8k120.txt

dbf8k-signoff:
	rm -rf build/dbf_lane_block build/dbf8k_top build/dbf8k_reports
	$(MAKE) lane-final lane-views
	$(MAKE) dbf8k-top-final
	@mkdir -p build/signoff; : > $(DBF8K_SIGNOFF_STEPS)
	-signoff run signoff/dbf_lane_block.toml --out $(DBF8K_LANE_SIGNOFF_OUT) $(SIGNOFF_ARGS) && \
	    echo "PASS  signoff-lane" >> $(DBF8K_SIGNOFF_STEPS)
	-@$(MAKE) --no-print-directory STEP_LOG=$(DBF8K_SIGNOFF_STEPS) passed-lane-spef-views
	-signoff run signoff/dbf8k_top.toml --out $(DBF8K_TOP_SIGNOFF_OUT) $(SIGNOFF_ARGS) && \
	    echo "PASS  signoff-top" >> $(DBF8K_SIGNOFF_STEPS)
	-@$(MAKE) --no-print-directory -k STEP_LOG=$(DBF8K_SIGNOFF_STEPS) passed-dbf8k-reports passed-dbf8k-spare-report \
	    passed-dbf8k-views passed-dbf8k-check-views passed-dbf8k-report-tests passed-worst-paths
	@echo "8K120 sign-off steps:"
	$(call summarize_steps,$(DBF8K_SIGNOFF_STEPS),signoff-lane lane-spef-views signoff-top dbf8k-reports dbf8k-spare-report \
	    dbf8k-views dbf8k-check-views dbf8k-report-tests worst-paths)

# What CI runs for the 8K120 part
# The lane block is routed and its views written before the top, which reads them. The equivalence runs
# take the last netlist of each level's flow.
ci-8k120: dbf8k-function dbf8k-early-write test-dbf8k-early-write dbf8k-reset-spare test-dbf8k-reset-spare \
    dbf8k-gate-compare test-dbf8k-gate-compare \
    lane-views lane-early lane-check-route lane-equivalence \
    dbf8k-top-place dbf8k-top-timing dbf8k-top-early dbf8k-top-check-floorplan \
    dbf8k-top-final dbf8k-top-check-route test-dbf8k-top-check-route dbf8k-ci-equivalence

.PHONY: dbf8k-ci-equivalence

dbf8k-ci-equivalence:
	@$(MAKE) --no-print-directory DBF8K_LAYOUT=routed dbf8k-equivalence

# Early write of a short line held by one-beat lines in consecutive cycles
DBF8K_TB_BUILD = build/dbf8k_tb
DBF8K_EARLY_WRITE = tests/dbf8k/run_early_write.sh

.PHONY: dbf8k-early-write test-dbf8k-early-write

dbf8k-early-write:
	@$(DBF8K_EARLY_WRITE) $(DBF8K_TB_BUILD)/early_write

# The early write of macro 6 never dropped
test-dbf8k-early-write:
	@echo "$@: a bad input must fail"
	@mkdir -p $(DBF8K_TB_BUILD)/bad
	@if $(DBF8K_EARLY_WRITE) $(DBF8K_TB_BUILD)/bad/early_write rtl/dbf8k/dbf_linebuf.sv tests/linebuf/early_cancel_macro6.sed \
	    > $(DBF8K_TB_BUILD)/bad/early_write.log 2>&1; then echo "$@: the bad input passed"; exit 1; fi
	@grep -m 3 "early write lands over its full word" $(DBF8K_TB_BUILD)/bad/early_write.log || \
	    (tail -5 $(DBF8K_TB_BUILD)/bad/early_write.log; echo "$@: failed, but not with the early write"; exit 1)
	@echo "$@: the bad input failed as it must"

# The part's clock gates against the design of the freeze at 57ac481, side by side on one stimulus
DBF8K_GATE_COMPARE = tests/dbf8k/review_clock_gates.sh

.PHONY: dbf8k-gate-compare test-dbf8k-gate-compare

dbf8k-gate-compare:
	@$(DBF8K_GATE_COMPARE) $(DBF8K_TB_BUILD)/gate_compare > $(DBF8K_TB_BUILD)/gate_compare.log 2>&1 || \
	    (tail -8 $(DBF8K_TB_BUILD)/gate_compare.log; exit 1)
	@grep -E "differences|PASS" $(DBF8K_TB_BUILD)/gate_compare.log

# A configuration gate that shuts one stage early, and one that stays open (mutant 13 of the sign-off)
test-dbf8k-gate-compare:
	@echo "$@: a bad input must fail"
	@mkdir -p $(DBF8K_TB_BUILD)/bad
	@if $(DBF8K_GATE_COMPARE) $(DBF8K_TB_BUILD)/bad/gate_compare rtl/dbf8k/dbf8k_top.sv tests/dbf8k/review_config_gate.sed \
	    > $(DBF8K_TB_BUILD)/bad/gate_compare.log 2>&1; then echo "$@: the bad input passed"; exit 1; fi
	@grep -m 3 "FAIL" $(DBF8K_TB_BUILD)/bad/gate_compare.log || \
	    (tail -5 $(DBF8K_TB_BUILD)/bad/gate_compare.log; echo "$@: failed, but not with a FAIL line"; exit 1)
	@echo "$@: the bad input failed as it must"
	@echo "$@-open: a bad input must fail"
	@if $(DBF8K_GATE_COMPARE) $(DBF8K_TB_BUILD)/bad/gate_open rtl/dbf8k/dbf8k_top.sv tests/dbf8k/review_config_open.sed \
	    > $(DBF8K_TB_BUILD)/bad/gate_open.log 2>&1; then echo "$@-open: the bad input passed"; exit 1; fi
	@grep -m 3 "configuration gate open without" $(DBF8K_TB_BUILD)/bad/gate_open.log || \
	    (tail -5 $(DBF8K_TB_BUILD)/bad/gate_open.log; echo "$@-open: failed, but not on the open gate"; exit 1)
	@echo "$@-open: the bad input failed as it must"

# Random short-line stress over many seeds, outside the sign-off bench
DBF8K_STRESS = tests/dbf8k/run_stress.sh
SEEDS ?= 50

.PHONY: dbf8k-stress

dbf8k-stress:
	@$(DBF8K_STRESS) $(DBF8K_TB_BUILD)/stress $(SEEDS)

# Reset while the spare word holds a luma word
DBF8K_RESET_SPARE = tests/dbf8k/run_reset_spare.sh

.PHONY: dbf8k-reset-spare test-dbf8k-reset-spare

dbf8k-reset-spare:
	@$(DBF8K_RESET_SPARE) $(DBF8K_TB_BUILD)/reset_spare

# The spare word kept through reset
test-dbf8k-reset-spare:
	@echo "$@: a bad input must fail"
	@mkdir -p $(DBF8K_TB_BUILD)/bad
	@if $(DBF8K_RESET_SPARE) $(DBF8K_TB_BUILD)/bad/reset_spare rtl/dbf8k/dbf_linebuf.sv tests/dbf8k/spare_reset.sed \
	    > $(DBF8K_TB_BUILD)/bad/reset_spare.log 2>&1; then echo "$@: the bad input passed"; exit 1; fi
	@grep -m 3 "held word written after reset" $(DBF8K_TB_BUILD)/bad/reset_spare.log || \
	    (tail -5 $(DBF8K_TB_BUILD)/bad/reset_spare.log; echo "$@: failed, but not with the held word"; exit 1)
	@echo "$@: the bad input failed as it must"

# Dither mutant proof at four lanes, outside CI
DBF8K_PROOFS = $(DBF8K_TB_BUILD)/proofs
DBF8K_PROVE = proofs/prove_mutant_dbf8k.sh

.PHONY: dbf8k-mutant-proofs test-dbf8k-mutant-proofs

dbf8k-mutant-proofs:
	@$(DBF8K_PROVE) loaded_group rtl/dbf_dither.sv proofs/loaded_group.sed $(DBF8K_PROOFS)

# A mutant of the same line that does change the outputs
test-dbf8k-mutant-proofs:
	@echo "$@: a bad input must fail"
	@mkdir -p $(DBF8K_TB_BUILD)/bad
	@if $(DBF8K_PROVE) loaded_group rtl/dbf_dither.sv proofs/loaded_group_bad.sed $(DBF8K_TB_BUILD)/bad/proofs \
	    > $(DBF8K_TB_BUILD)/bad/mutant_proofs.log 2>&1; then echo "$@: the bad input passed"; exit 1; fi
	@grep -m 3 "failed assertion" $(DBF8K_TB_BUILD)/bad/mutant_proofs.log || \
	    (tail -5 $(DBF8K_TB_BUILD)/bad/mutant_proofs.log; echo "$@: failed, but not with a failed assertion"; exit 1)
	@echo "$@: the bad input failed as it must"
