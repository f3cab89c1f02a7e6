# 8K120 top build

DBF8K_TOP = dbf8k_top
DBF8K_TOP_THREADS = 6
DBF8K_TOP_BUILD = build/$(DBF8K_TOP)
DBF8K_TOP_FLOW = flow/$(DBF8K_TOP)
DBF8K_TOP_STAMPS = $(DBF8K_TOP_BUILD)/stamps
DBF8K_TOP_LOGS = $(DBF8K_TOP_BUILD)/logs
DBF8K_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dbf8k_top.json"))["files"]))')
DBF8K_TOP_SDC = constraints/$(DBF8K_TOP)_func.sdc
DBF8K_TOP_SHIFT_SDC = constraints/$(DBF8K_TOP)_shift.sdc
DBF8K_TOP_PLACED = $(DBF8K_TOP_BUILD)/8_detail_place
DBF8K_TOP_EARLY = build/signoff/$(DBF8K_TOP).early

# Views of the hardened lane
# LANE_VIEWS may name another folder with the same files, for a trial before the block's own views exist.
DBF8K_LANE_VIEWS = build/dbf_lane_block/views
DBF8K_LANE_LEF = $(DBF8K_LANE_VIEWS)/dbf_lane_block.lef
DBF8K_LANE_LIB = $(DBF8K_LANE_VIEWS)/dbf_lane_block_ss.lib
DBF8K_LANE_FILES = $(DBF8K_LANE_LEF) $(DBF8K_LANE_LIB) $(wildcard $(DBF8K_LANE_VIEWS)/dbf_lane_block_ff.lib)

# Record the hash of a target's inputs and of the lane views, rewriting the file only when they change
# The lane views are hashed as they stand and are no prerequisite, so that this build never starts the
# block's own flow, which writes them.
define dbf8k_top_record
	@mkdir -p $(@D)
	@test -f $(DBF8K_LANE_LEF) -a -f $(DBF8K_LANE_LIB) || (echo "no lane views in $(DBF8K_LANE_VIEWS)"; exit 1)
	@sha256sum $(filter-out FORCE,$^) $(DBF8K_LANE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

DBF8K_TOP_SESSION = BUILD_DIR=$(DBF8K_TOP_BUILD) LANE_VIEWS=$(DBF8K_LANE_VIEWS) $(DBF8K_TOP_PNR_RUN)

.PHONY: dbf8k-top-synth dbf8k-top-count dbf8k-top-floorplan dbf8k-top-place dbf8k-top-timing dbf8k-top-early \
    dbf8k-top-congestion \
    dbf8k-top-picture dbf8k-top-check-floorplan

# Synthesis with the lane as its RTL, for the cell count of every level
DBF8K_TOP_COUNT_DIR = $(DBF8K_TOP_BUILD)/synth_flat

dbf8k-top-count: $(DBF8K_TOP_COUNT_DIR)/$(DBF8K_TOP).v

$(DBF8K_TOP_STAMPS)/synth_flat.sum: $(DBF8K_TOP_RTL) $(DBF8K_TOP_SDC) tools/synth_dbf8k.tcl FORCE
	$(record_inputs)

$(DBF8K_TOP_COUNT_DIR)/$(DBF8K_TOP).v: $(DBF8K_TOP_STAMPS)/synth_flat.sum
	@mkdir -p $(@D) $(DBF8K_TOP_LOGS)
	@echo "synthesis: $(DBF8K_TOP) with the lane as RTL"
	@LANE_LIB= LANE_LEF= $(DBF8K_TOP_SYNTH_RUN) $(@D) $(DBF8K_TOP) $(DBF8K_TOP_SDC) $(DBF8K_TOP_RTL) \
	    > $(DBF8K_TOP_LOGS)/synth_flat.log 2>&1 || (tail -20 $(DBF8K_TOP_LOGS)/synth_flat.log; exit 1)
	@$(SYNTH_SUMMARY) $(DBF8K_TOP_LOGS)/synth_flat.log || true

$(DBF8K_TOP_COUNT_DIR)/units.csv: $(DBF8K_TOP_COUNT_DIR)/$(DBF8K_TOP).v ;

# Synthesis with the lane block as a hardened cell
DBF8K_TOP_SYNTH_DIR = $(DBF8K_TOP_BUILD)/synth
DBF8K_TOP_NETLIST = $(DBF8K_TOP_SYNTH_DIR)/$(DBF8K_TOP).v

dbf8k-top-synth: $(DBF8K_TOP_NETLIST)

$(DBF8K_TOP_STAMPS)/synth.sum: $(DBF8K_TOP_RTL) $(DBF8K_TOP_SDC) tools/synth_dbf8k.tcl FORCE
	$(dbf8k_top_record)

$(DBF8K_TOP_NETLIST): $(DBF8K_TOP_STAMPS)/synth.sum
	@mkdir -p $(@D) $(DBF8K_TOP_LOGS)
	@echo "synthesis: $(DBF8K_TOP) with the lane views of $(DBF8K_LANE_VIEWS)"
	@LANE_LIB=$(DBF8K_LANE_LIB) LANE_LEF=$(DBF8K_LANE_LEF) $(DBF8K_TOP_SYNTH_RUN) $(@D) $(DBF8K_TOP) $(DBF8K_TOP_SDC) \
	    $(DBF8K_TOP_RTL) > $(DBF8K_TOP_LOGS)/synth.log 2>&1 || (tail -20 $(DBF8K_TOP_LOGS)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(DBF8K_TOP_LOGS)/synth.log || true

# Layout stages, each from the database of the one before
# dbf8k_top_stage NAME, SCRIPT, INPUTS
define dbf8k_top_stage
$(DBF8K_TOP_STAMPS)/$(1).sum: $(DBF8K_TOP_FLOW)/setup.tcl $(DBF8K_TOP_FLOW)/$(2).tcl $(DBF8K_TOP_SDC) $(3) FORCE
	$$(dbf8k_top_record)

$(DBF8K_TOP_BUILD)/$(1).odb: $(DBF8K_TOP_STAMPS)/$(1).sum
	@mkdir -p $(DBF8K_TOP_LOGS)
	@echo "layout: $(DBF8K_TOP) $(2)"
	@start=$$$$(date +%s); \
	$$(DBF8K_TOP_SESSION) $(DBF8K_TOP_FLOW)/$(2).tcl > $(DBF8K_TOP_LOGS)/$(1).log 2>&1 || \
	    (tail -20 $(DBF8K_TOP_LOGS)/$(1).log; exit 1) || exit 1; \
	echo "layout: $(DBF8K_TOP) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call dbf8k_top_stage,1_floorplan,floorplan,$(DBF8K_TOP_NETLIST) $(DBF8K_TOP_COUNT_DIR)/units.csv))
$(eval $(call dbf8k_top_stage,2_pins,pins,$(DBF8K_TOP_BUILD)/1_floorplan.odb))
$(eval $(call dbf8k_top_stage,3_pdn,pdn,$(DBF8K_TOP_BUILD)/2_pins.odb))
$(eval $(call dbf8k_top_stage,4_scan_swap,scan_swap,$(DBF8K_TOP_BUILD)/3_pdn.odb))
$(eval $(call dbf8k_top_stage,5_global_place,global_place,$(DBF8K_TOP_BUILD)/4_scan_swap.odb))
$(eval $(call dbf8k_top_stage,6_register_copies,register_copies,$(DBF8K_TOP_BUILD)/5_global_place.odb))
$(eval $(call dbf8k_top_stage,7_repair,repair,$(DBF8K_TOP_BUILD)/6_register_copies.odb))
$(eval $(call dbf8k_top_stage,8_detail_place,detail_place,$(DBF8K_TOP_BUILD)/7_repair.odb))

# The stage script writes the DEF, netlist and clone list beside the database
$(DBF8K_TOP_PLACED).def $(DBF8K_TOP_PLACED).v $(DBF8K_TOP_BUILD)/clones.txt: $(DBF8K_TOP_PLACED).odb ;

dbf8k-top-floorplan: $(DBF8K_TOP_BUILD)/4_scan_swap.odb

dbf8k-top-place: $(DBF8K_TOP_PLACED).odb

# Placed timing, setup at SS and hold at FF, one session a mode
dbf8k-top-timing: $(DBF8K_TOP_PLACED).odb $(DBF8K_TOP_FLOW)/placed_timing.tcl $(DBF8K_TOP_SDC) $(DBF8K_TOP_SHIFT_SDC)
	@for mode in func shift; do \
	    echo "timing: $(DBF8K_TOP) placed, $$mode"; \
	    MODE=$$mode $(DBF8K_TOP_SESSION) $(DBF8K_TOP_FLOW)/placed_timing.tcl > $(DBF8K_TOP_LOGS)/timing_$$mode.log 2>&1 || \
	        (tail -20 $(DBF8K_TOP_LOGS)/timing_$$mode.log; exit 1) || exit 1; \
	    grep "^timing:" $(DBF8K_TOP_LOGS)/timing_$$mode.log; \
	done

# Early sign-off on the placed layout
dbf8k-top-early: $(DBF8K_TOP_PLACED).def
	signoff run signoff/$(DBF8K_TOP).toml --early $(DBF8K_TOP_PLACED).def --out $(DBF8K_TOP_EARLY)

# Picture of the placed layout
dbf8k-top-picture: doc/dbf8k_top_placed.png

doc/dbf8k_top_placed.png: $(DBF8K_TOP_PLACED).def $(DBF8K_TOP_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen DEF=$(DBF8K_TOP_PLACED).def LANE_VIEWS=$(DBF8K_LANE_VIEWS) \
	    IMAGE=$(DBF8K_TOP_BUILD)/placed_full.png openroad -exit $(DBF8K_TOP_FLOW)/picture.tcl > $(DBF8K_TOP_LOGS)/picture.log 2>&1
	@convert $(DBF8K_TOP_BUILD)/placed_full.png -resize 840x -colors 64 $@

# Floorplan targets on the placed layout, and the same check on a layout that must fail it
DBF8K_TOP_CHECK = LANE_VIEWS=$(DBF8K_LANE_VIEWS) openroad -exit -no_init scripts/check_floorplan_dbf8k.tcl

dbf8k-top-check-floorplan: $(DBF8K_TOP_PLACED).def
	@DEF=$(DBF8K_TOP_PLACED).def $(DBF8K_TOP_CHECK)
	@mkdir -p $(DBF8K_TOP_BUILD)/bad
	@echo "check-floorplan: a luma lane block turned to MY must fail"
	@awk '!done && /^ *- u_luma_lane.*dbf_lane_block/ {sub(/ N ;/, " FN ;"); done = 1} {print}' \
	    $(DBF8K_TOP_PLACED).def > $(DBF8K_TOP_BUILD)/bad/lane_mirrored.def
	@if DEF=$(DBF8K_TOP_BUILD)/bad/lane_mirrored.def $(DBF8K_TOP_CHECK) > $(DBF8K_TOP_LOGS)/check_bad.log 2>&1; then \
	    echo "check-floorplan: the broken layout passed"; exit 1; \
	else \
	    grep FAIL $(DBF8K_TOP_LOGS)/check_bad.log | head -3; echo "check-floorplan: the broken layout failed as it must"; \
	fi

# Global-route congestion of the placed layout, before the clock tree
dbf8k-top-congestion: $(DBF8K_TOP_PLACED).odb $(DBF8K_TOP_FLOW)/congestion.tcl
	@echo "congestion: $(DBF8K_TOP) placed"
	@$(DBF8K_TOP_SESSION) $(DBF8K_TOP_FLOW)/congestion.tcl > $(DBF8K_TOP_LOGS)/congestion.log 2>&1 || \
	    (tail -20 $(DBF8K_TOP_LOGS)/congestion.log; exit 1)
	@grep -A14 "^Layer .*Resource" $(DBF8K_TOP_LOGS)/congestion.log || grep -i overflow $(DBF8K_TOP_LOGS)/congestion.log
