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
DBF8K_TOP_PLACED = $(DBF8K_TOP_BUILD)/9_detail_place
DBF8K_TOP_ROUTED = $(DBF8K_TOP_BUILD)/13_route_eco
DBF8K_TOP_FINAL = $(DBF8K_TOP_BUILD)/final/$(DBF8K_TOP)
DBF8K_TOP_EARLY = build/signoff/$(DBF8K_TOP).early

# Views of the hardened lane
# LANE_VIEWS may name another folder with the same files, for a trial before the block's own views exist.
DBF8K_LANE_VIEWS = build/dbf_lane_block/views
DBF8K_LANE_LEF = $(DBF8K_LANE_VIEWS)/dbf_lane_block.lef
DBF8K_LANE_LIB = $(DBF8K_LANE_VIEWS)/dbf_lane_block_ss.lib
DBF8K_LANE_FILES = $(DBF8K_LANE_LEF) $(DBF8K_LANE_LIB) $(wildcard $(DBF8K_LANE_VIEWS)/dbf_lane_block_ff.lib) \
    $(wildcard $(DBF8K_LANE_VIEWS)/dbf_lane_block_tt.lib $(DBF8K_LANE_VIEWS)/dbf_lane_block.v \
    $(DBF8K_LANE_VIEWS)/clock_insertion_*.txt)

# Record the hash of a target's inputs and of the lane views, rewriting the file only when they change
# The lane views are hashed as they stand and are no prerequisite, so that this build never starts the
# block's own flow, which writes them.
define dbf8k_top_record
	@mkdir -p $(@D)
	@test -f $(DBF8K_LANE_LEF) -a -f $(DBF8K_LANE_LIB) || (echo "no lane views in $(DBF8K_LANE_VIEWS)"; exit 1)
	@sha256sum $(filter-out FORCE,$^) $(DBF8K_LANE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

DBF8K_TOP_SESSION = BUILD_DIR=$(DBF8K_TOP_BUILD) LANE_VIEWS=$(DBF8K_LANE_VIEWS) \
    $(DBF8K_TOP_PNR_RUN)

.PHONY: dbf8k-top-synth dbf8k-top-count dbf8k-top-floorplan dbf8k-top-place dbf8k-top-timing dbf8k-top-early \
    dbf8k-top-congestion dbf8k-top-clock-tree dbf8k-top-global-route dbf8k-top-route dbf8k-top-final \
    dbf8k-top-picture dbf8k-top-check-floorplan

# Synthesis with the lane as its RTL, for the cell count of every level
# The count is a report only. The outline is fixed in the floorplan since RTL freeze.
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

$(eval $(call dbf8k_top_stage,1_floorplan,floorplan,$(DBF8K_TOP_NETLIST)))
$(eval $(call dbf8k_top_stage,2_pins,pins,$(DBF8K_TOP_BUILD)/1_floorplan.odb))
$(eval $(call dbf8k_top_stage,3_pdn,pdn,$(DBF8K_TOP_BUILD)/2_pins.odb))
$(eval $(call dbf8k_top_stage,4_scan_swap,scan_swap,$(DBF8K_TOP_BUILD)/3_pdn.odb))
$(eval $(call dbf8k_top_stage,5_global_place,global_place,$(DBF8K_TOP_BUILD)/4_scan_swap.odb))
$(eval $(call dbf8k_top_stage,6_register_copies,register_copies,$(DBF8K_TOP_BUILD)/5_global_place.odb))
$(eval $(call dbf8k_top_stage,7_scan_stitch,scan_stitch,$(DBF8K_TOP_BUILD)/6_register_copies.odb \
    $(DBF8K_TOP_FLOW)/lane_chains.tcl))
$(eval $(call dbf8k_top_stage,8_repair,repair,$(DBF8K_TOP_BUILD)/7_scan_stitch.odb $(LAYOUT_HOOKS)))
$(eval $(call dbf8k_top_stage,9_detail_place,detail_place,$(DBF8K_TOP_BUILD)/8_repair.odb $(DBF8K_TOP_FLOW)/spares.tcl))
$(eval $(call dbf8k_top_stage,10_clock_tree,clock_tree,$(DBF8K_TOP_PLACED).odb $(LAYOUT_HOOKS)))
$(eval $(call dbf8k_top_stage,11_global_route,global_route,$(DBF8K_TOP_BUILD)/10_clock_tree.odb))
$(eval $(call dbf8k_top_stage,12_detail_route,detail_route,$(DBF8K_TOP_BUILD)/11_global_route.odb))
$(eval $(call dbf8k_top_stage,13_route_eco,route_eco,$(DBF8K_TOP_BUILD)/12_detail_route.odb $(LAYOUT_HOOKS)))

# The stage scripts write the DEF, netlist, clone list, chain list and spare plan beside the database
$(DBF8K_TOP_PLACED).def $(DBF8K_TOP_PLACED).v $(DBF8K_TOP_BUILD)/clones.txt: $(DBF8K_TOP_PLACED).odb ;

$(DBF8K_TOP_BUILD)/scan_chains.txt: $(DBF8K_TOP_BUILD)/7_scan_stitch.odb ;

$(DBF8K_TOP_ROUTED).def $(DBF8K_TOP_ROUTED).v: $(DBF8K_TOP_ROUTED).odb ;

# Fill, on the routed top
$(DBF8K_TOP_STAMPS)/final.sum: $(DBF8K_TOP_FLOW)/setup.tcl $(DBF8K_TOP_FLOW)/final.tcl $(DBF8K_TOP_ROUTED).odb FORCE
	$(dbf8k_top_record)

$(DBF8K_TOP_FINAL).odb: $(DBF8K_TOP_STAMPS)/final.sum
	@mkdir -p $(@D) $(DBF8K_TOP_LOGS)
	@echo "layout: $(DBF8K_TOP) final"
	@start=$$(date +%s); \
	$(DBF8K_TOP_SESSION) $(DBF8K_TOP_FLOW)/final.tcl > $(DBF8K_TOP_LOGS)/final.log 2>&1 || \
	    (tail -20 $(DBF8K_TOP_LOGS)/final.log; exit 1) || exit 1; \
	echo "layout: $(DBF8K_TOP) final took $$(( $$(date +%s) - start )) s"

$(DBF8K_TOP_FINAL).def $(DBF8K_TOP_FINAL).v: $(DBF8K_TOP_FINAL).odb ;

# GDS with the lane blocks' own layout merged in
# The lane GDS is hashed with the DEF and is no prerequisite, for the reason given at the record.
$(DBF8K_TOP_STAMPS)/gds.sum: $(DBF8K_TOP_FINAL).def $(DBF8K_TOP_FLOW)/stream_gds.py FORCE
	@mkdir -p $(@D)
	@test -f $(DBF8K_LANE_VIEWS)/dbf_lane_block.gds || (echo "no lane GDS in $(DBF8K_LANE_VIEWS)"; exit 1)
	@sha256sum $(filter-out FORCE,$^) $(DBF8K_LANE_VIEWS)/dbf_lane_block.gds $(DBF8K_LANE_LEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DBF8K_TOP_FINAL).gds: $(DBF8K_TOP_STAMPS)/gds.sum
	@echo "stream: $@"
	@$(PYTHON_EXE) $(DBF8K_TOP_FLOW)/stream_gds.py $(DBF8K_TOP_FINAL).def $(DBF8K_LANE_VIEWS)/dbf_lane_block.gds $@ \
	    > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; exit 1)
	@grep "vias in the GDS" $(@D)/stream.log

# Stage targets: the route ECO for CI, then fill and GDS
dbf8k-top-clock-tree: $(DBF8K_TOP_BUILD)/10_clock_tree.odb

dbf8k-top-global-route: $(DBF8K_TOP_BUILD)/11_global_route.odb

dbf8k-top-route: $(DBF8K_TOP_ROUTED).odb
	@cat $(DBF8K_TOP_BUILD)/reports/route_summary.txt

dbf8k-top-final: $(DBF8K_TOP_FINAL).gds $(DBF8K_TOP_FINAL).v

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

# Pictures of the placed and the routed layout
dbf8k-top-picture: doc/dbf8k_top_placed.png doc/dbf8k_top.png

doc/dbf8k_top.png: $(DBF8K_TOP_FINAL).def $(DBF8K_TOP_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen DEF=$(DBF8K_TOP_FINAL).def LANE_VIEWS=$(DBF8K_LANE_VIEWS) \
	    IMAGE=$(DBF8K_TOP_BUILD)/routed_full.png openroad -exit $(DBF8K_TOP_FLOW)/picture.tcl > $(DBF8K_TOP_LOGS)/picture_routed.log 2>&1
	@convert $(DBF8K_TOP_BUILD)/routed_full.png -resize 840x -colors 64 $@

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
	@echo "check-floorplan: a luma lane block moved up one row, off the M4 tracks, must fail"
	@awk '!done && /^ *- u_luma_lane.*dbf_lane_block/ {$$8 = $$8 + 270; done = 1} {print}' \
	    $(DBF8K_TOP_PLACED).def > $(DBF8K_TOP_BUILD)/bad/lane_off_grid.def
	@DEF=$(DBF8K_TOP_BUILD)/bad/lane_off_grid.def $(DBF8K_TOP_CHECK) > $(DBF8K_TOP_LOGS)/check_off_grid.log 2>&1 || true
	@if grep -q "^FAIL  lane block origins" $(DBF8K_TOP_LOGS)/check_off_grid.log; then \
	    grep "^FAIL  lane block origins" $(DBF8K_TOP_LOGS)/check_off_grid.log; \
	    echo "check-floorplan: the block off the grid failed as it must"; \
	else \
	    echo "check-floorplan: the block off the grid passed the grid check"; exit 1; \
	fi
	@echo "check-floorplan: the die of the last layout before RTL freeze must fail"
	@sed 's|^DIEAREA .*|DIEAREA ( 0 0 ) ( 413640 206820 ) ;|' $(DBF8K_TOP_PLACED).def > $(DBF8K_TOP_BUILD)/bad/outline.def
	@DEF=$(DBF8K_TOP_BUILD)/bad/outline.def $(DBF8K_TOP_CHECK) > $(DBF8K_TOP_LOGS)/check_outline.log 2>&1 || true
	@if grep -q "^FAIL  outline" $(DBF8K_TOP_LOGS)/check_outline.log; then \
	    grep "^FAIL  outline" $(DBF8K_TOP_LOGS)/check_outline.log; \
	    echo "check-floorplan: the old outline failed as it must"; \
	else \
	    echo "check-floorplan: the old outline passed the outline check"; exit 1; \
	fi
	@echo "check-floorplan: a chain cut at the scan input of one flop must fail"
	@sed '0,/ ( [^ ]* SI )/s/ ( [^ ]* SI )//' $(DBF8K_TOP_PLACED).def > $(DBF8K_TOP_BUILD)/bad/chain_cut.def
	@DEF=$(DBF8K_TOP_BUILD)/bad/chain_cut.def $(DBF8K_TOP_CHECK) > $(DBF8K_TOP_LOGS)/check_chain_cut.log 2>&1 || true
	@if grep -q "^FAIL  16 chains" $(DBF8K_TOP_LOGS)/check_chain_cut.log; then \
	    grep "^FAIL  16 chains" $(DBF8K_TOP_LOGS)/check_chain_cut.log; \
	    echo "check-floorplan: the cut chain failed as it must"; \
	else \
	    echo "check-floorplan: the cut chain passed the chain check"; exit 1; \
	fi

# Global-route congestion of the placed layout, before the clock tree
dbf8k-top-congestion: $(DBF8K_TOP_PLACED).odb $(DBF8K_TOP_FLOW)/congestion.tcl
	@echo "congestion: $(DBF8K_TOP) placed"
	@$(DBF8K_TOP_SESSION) $(DBF8K_TOP_FLOW)/congestion.tcl > $(DBF8K_TOP_LOGS)/congestion.log 2>&1 || \
	    (tail -20 $(DBF8K_TOP_LOGS)/congestion.log; exit 1)
	@grep -A14 "^Layer .*Resource" $(DBF8K_TOP_LOGS)/congestion.log || grep -i overflow $(DBF8K_TOP_LOGS)/congestion.log

# Run a check on a bad input, which must fail with the given text
# dbf8k_top_expect_failure NAME, COMMAND, TEXT
define dbf8k_top_expect_failure
	@mkdir -p $(DBF8K_TOP_LOGS)
	@echo "$(1): a bad input must fail"
	@if $(2) > $(DBF8K_TOP_LOGS)/$(1).log 2>&1; then echo "$(1): the bad input passed"; exit 1; fi
	@grep -q "$(3)" $(DBF8K_TOP_LOGS)/$(1).log || \
	    (tail -5 $(DBF8K_TOP_LOGS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1)
	@grep -m 3 "$(3)" $(DBF8K_TOP_LOGS)/$(1).log; echo "$(1): the bad input failed as it must"
endef

.PHONY: dbf8k-top-check-route test-dbf8k-top-check-route dbf8k-spare-report test-dbf8k-spare-report

# Route check for CI: slack at every corner after the route ECO, router violations and overflow
DBF8K_TOP_ROUTE_FIGURES = $(DBF8K_TOP_BUILD)/reports/route_summary.txt $(DBF8K_TOP_BUILD)/reports/global_route.txt
DBF8K_CHECK_ROUTE = python3 scripts/check_route_dbf8k.py

dbf8k-top-check-route: $(DBF8K_TOP_ROUTED).odb
	@$(DBF8K_CHECK_ROUTE) $(DBF8K_TOP) signoff/pending $(DBF8K_TOP_ROUTE_FIGURES)

# Summaries with a negative hold slack at FF, and with the router's count cut off
test-dbf8k-top-check-route: $(DBF8K_TOP_ROUTED).odb
	@mkdir -p $(DBF8K_TOP_BUILD)/bad
	@sed 's|^hold/ff .*|hold/ff -2.5|' $(DBF8K_TOP_BUILD)/reports/route_summary.txt > $(DBF8K_TOP_BUILD)/bad/route_summary_hold.txt
	$(call dbf8k_top_expect_failure,$@-hold,$(DBF8K_CHECK_ROUTE) $(DBF8K_TOP) signoff/pending \
	    $(DBF8K_TOP_BUILD)/bad/route_summary_hold.txt $(DBF8K_TOP_BUILD)/reports/global_route.txt,FAIL  hold slack -2.5 ps at ff)
	@grep -v '^router_violations' $(DBF8K_TOP_BUILD)/reports/route_summary.txt > $(DBF8K_TOP_BUILD)/bad/route_summary_cut.txt
	$(call dbf8k_top_expect_failure,$@-cut,$(DBF8K_CHECK_ROUTE) $(DBF8K_TOP) signoff/pending \
	    $(DBF8K_TOP_BUILD)/bad/route_summary_cut.txt $(DBF8K_TOP_BUILD)/reports/global_route.txt,cannot run: no router_violations)

# Spare report of the final layout of each level
# The lane's layout is read as its own flow left it, and this target never rebuilds it.
DBF8K_SPARE_REPORT = LANE_VIEWS=$(DBF8K_LANE_VIEWS) openroad -exit -no_init scripts/spare_report_dbf8k.tcl
DBF8K_LANE_FINAL = build/dbf_lane_block/final/dbf_lane_block

dbf8k-spare-report: $(DBF8K_TOP_FINAL).def
	@echo "spare report: $(DBF8K_TOP)"
	@rm -f $(DBF8K_TOP_BUILD)/reports/spare_report.rpt
	@DEF=$(DBF8K_TOP_FINAL).def SPARE_PLAN=$(DBF8K_TOP_BUILD)/spare_clusters.txt \
	    REPORT=$(DBF8K_TOP_BUILD)/reports/spare_report.rpt $(DBF8K_SPARE_REPORT) 2>&1 | grep -E '^(PASS|FAIL|checking|spare_report)'; \
	    grep -q "^spare_report: PASS" $(DBF8K_TOP_BUILD)/reports/spare_report.rpt
	@echo "spare report: dbf_lane_block"
	@rm -f $(DBF8K_TOP_BUILD)/reports/lane_spare_report.rpt
	@DEF=$(DBF8K_LANE_FINAL).def SPARE_PLAN=build/dbf_lane_block/spare_clusters.txt \
	    REPORT=$(DBF8K_TOP_BUILD)/reports/lane_spare_report.rpt $(DBF8K_SPARE_REPORT) 2>&1 | grep -E '^(PASS|FAIL|checking|spare_report)'; \
	    grep -q "^spare_report: PASS" $(DBF8K_TOP_BUILD)/reports/lane_spare_report.rpt

# Layouts with one spare moved by 20 um and one spare removed, and a plan with its first cluster only
test-dbf8k-spare-report: $(DBF8K_TOP_FINAL).def
	@mkdir -p $(DBF8K_TOP_BUILD)/bad
	@awk '/^ *- spare_05_nand2_0 / {for (i = 1; i <= NF; i++) if ($$i == "(") {$$(i + 1) += 20000; break}} {print}' \
	    $(DBF8K_TOP_FINAL).def > $(DBF8K_TOP_BUILD)/bad/spare_moved.def
	$(call dbf8k_top_expect_failure,$@-moved,DEF=$(DBF8K_TOP_BUILD)/bad/spare_moved.def \
	    SPARE_PLAN=$(DBF8K_TOP_BUILD)/spare_clusters.txt $(DBF8K_SPARE_REPORT),FAIL  every spare within)
	@awk '/^COMPONENTS [0-9]+ ;/ {print "COMPONENTS " $$2 - 1 " ;"; next} /^ *- spare_05_flop_1 / {next} \
	    {gsub(/ \( spare_05_flop_1 [A-Z]+ \)/, ""); print}' $(DBF8K_TOP_FINAL).def > $(DBF8K_TOP_BUILD)/bad/spare_missing.def
	$(call dbf8k_top_expect_failure,$@-missing,DEF=$(DBF8K_TOP_BUILD)/bad/spare_missing.def \
	    SPARE_PLAN=$(DBF8K_TOP_BUILD)/spare_clusters.txt $(DBF8K_SPARE_REPORT),FAIL  every planned spare)
	@awk '/^#/ || $$1 == "spare_00"' $(DBF8K_TOP_BUILD)/spare_clusters.txt > $(DBF8K_TOP_BUILD)/bad/spare_one_cluster.txt
	$(call dbf8k_top_expect_failure,$@-reach,DEF=$(DBF8K_TOP_FINAL).def \
	    SPARE_PLAN=$(DBF8K_TOP_BUILD)/bad/spare_one_cluster.txt $(DBF8K_SPARE_REPORT),FAIL  every cell within)
