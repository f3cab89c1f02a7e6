# Lammergeier-DBF 8K120 part

# The part keeps the function of release 1.3, so its cases come from that model at four lanes
DBF8K_CASES = tests/cases/8k120
DBF8K_FUNCTION = build/signoff/dbf8k_top.function
LANE_FUNCTION = build/signoff/dbf_lane_block.function

.PHONY: dbf8k-cases dbf8k-function ci-8k120

dbf8k-cases: eco-source
	@python3 model/gen_cases_8k120.py --model $(ECO_SOURCE)/model

# Lock, design and bench checks of both levels
dbf8k-function: eco-source
	signoff run signoff/dbf8k_top.toml --only lock,design,bench --out $(DBF8K_FUNCTION)
	signoff run signoff/dbf_lane_block.toml --only lock,design,bench --out $(LANE_FUNCTION)

# Flows of the lane block and the top
include tools/dbf8k.mk
include flow/dbf_lane_block/lane.mk
include flow/dbf8k_top/top.mk

# What CI runs for the 8K120 part
# The lane block is routed and its views written before the top, which reads them.
ci-8k120: dbf8k-function lane-views lane-early dbf8k-top-place dbf8k-top-timing dbf8k-top-early \
    dbf8k-top-check-floorplan
