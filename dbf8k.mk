# Lammergeier-DBF 8K120 part

# The part keeps the function of release 1.3, so its cases come from that model at four lanes
DBF8K_CASES = tests/cases/8k120
DBF8K_FUNCTION = build/signoff/dbf8k_top.function
LANE_FUNCTION = build/signoff/dbf_lane_block.function

.PHONY: dbf8k-cases dbf8k-function ci-8k120

dbf8k-cases: eco-source
	@python3 model/gen_cases_8k120.py --model $(ECO_SOURCE)/model

# Lock, design and bench checks of both levels, with coverage and mutants of the top's bench
# The lane is tested where it stands, so its bench is the top's and its mutants are drawn at the top.
dbf8k-function: eco-source
	signoff run signoff/dbf8k_top.toml --only lock,design,bench,coverage,mutants --out $(DBF8K_FUNCTION)
	signoff run signoff/dbf_lane_block.toml --only lock,design,bench --out $(LANE_FUNCTION)

# Flows of the lane block and the top
include tools/dbf8k.mk
include flow/dbf_lane_block/lane.mk
include flow/dbf8k_top/top.mk

# Checks across both levels, which the sign-off command does not make
include scripts/dbf8k_reports.mk

# What CI runs for the 8K120 part
# The lane block is routed and its views written before the top, which reads them.
ci-8k120: dbf8k-function dbf8k-early-write test-dbf8k-early-write lane-views lane-early dbf8k-top-place dbf8k-top-timing dbf8k-top-early \
    dbf8k-top-check-floorplan

# Early write of a short line held by one-beat lines in consecutive cycles
DBF8K_TB_BUILD = build/dbf8k_tb
DBF8K_EARLY_WRITE = tests/dbf8k/run_early_write.sh

.PHONY: dbf8k-early-write test-dbf8k-early-write

dbf8k-early-write: eco-source
	@$(DBF8K_EARLY_WRITE) $(DBF8K_TB_BUILD)/early_write

# The early write of macro 6 never dropped
test-dbf8k-early-write: eco-source
	@echo "$@: a bad input must fail"
	@mkdir -p $(DBF8K_TB_BUILD)/bad
	@if $(DBF8K_EARLY_WRITE) $(DBF8K_TB_BUILD)/bad/early_write rtl/dbf8k/dbf_linebuf.sv tests/linebuf/early_cancel_macro6.sed \
	    > $(DBF8K_TB_BUILD)/bad/early_write.log 2>&1; then echo "$@: the bad input passed"; exit 1; fi
	@grep -m 3 "early write lands over its full word" $(DBF8K_TB_BUILD)/bad/early_write.log || \
	    (tail -5 $(DBF8K_TB_BUILD)/bad/early_write.log; echo "$@: failed, but not with the early write"; exit 1)
	@echo "$@: the bad input failed as it must"

# Random short-line stress over many seeds, outside the sign-off bench
DBF8K_STRESS = tests/dbf8k/run_stress.sh
SEEDS ?= 50

.PHONY: dbf8k-stress

dbf8k-stress: eco-source
	@$(DBF8K_STRESS) $(DBF8K_TB_BUILD)/stress $(SEEDS)
