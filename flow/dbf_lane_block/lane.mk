# Lane block build

LANE = dbf_lane_block
DBF8K_LANE_THREADS = 4
LANE_BUILD = build/$(LANE)
LANE_FLOW = flow/$(LANE)
LANE_STAMPS = $(LANE_BUILD)/stamps
LANE_LOGS = $(LANE_BUILD)/logs
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dbf_lane_block.json"))["files"]))')
LANE_SDC = constraints/$(LANE)_func.sdc
LANE_SHIFT_SDC = constraints/$(LANE)_shift.sdc
LANE_NETLIST = $(LANE_BUILD)/synth/$(LANE).v
LANE_PLACED = $(LANE_BUILD)/9_detail_place
LANE_ROUTED = $(LANE_BUILD)/13_route_eco
LANE_FINAL = $(LANE_BUILD)/final/$(LANE)
LANE_PLACED_VIEWS = $(LANE_BUILD)/views_placed
LANE_VIEWS = $(LANE_BUILD)/views
LANE_EARLY = build/signoff/$(LANE).early

.PHONY: lane-synth lane-place lane-placed-views lane-route lane-final lane-views lane-early lane-picture \
    lane-budgets test-lane-budgets lane-equivalence test-lane-equivalence

# lane_expect_failure NAME, COMMAND, TEXT: the command must fail with the text in its log
define lane_expect_failure
	@mkdir -p $(LANE_LOGS)
	@echo "$(1): a bad input must fail"
	@if $(2) > $(LANE_LOGS)/$(1).log 2>&1; then echo "$(1): the bad input passed"; exit 1; fi
	@grep -q "$(3)" $(LANE_LOGS)/$(1).log || (tail -5 $(LANE_LOGS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1)
	@grep -m 3 "$(3)" $(LANE_LOGS)/$(1).log; echo "$(1): the bad input failed as it must"
endef

# Synthesis
lane-synth: $(LANE_NETLIST)

$(LANE_STAMPS)/synth.sum: $(LANE_RTL) $(LANE_SDC) tools/synth_dbf8k.tcl FORCE
	$(record_inputs)

$(LANE_NETLIST): $(LANE_STAMPS)/synth.sum
	@mkdir -p $(@D) $(LANE_LOGS)
	@echo "synthesis: $(LANE)"
	@$(DBF8K_LANE_SYNTH_RUN) $(@D) $(LANE) $(LANE_SDC) $(LANE_RTL) > $(LANE_LOGS)/synth.log 2>&1 || \
	    (tail -20 $(LANE_LOGS)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(LANE_LOGS)/synth.log || true

# Layout stages, each from the database of the one before
# lane_stage NAME, SCRIPT, INPUTS
define lane_stage
$(LANE_STAMPS)/$(1).sum: $(LANE_FLOW)/setup.tcl $(LANE_FLOW)/$(2).tcl $(LANE_SDC) $(3) FORCE
	$$(record_inputs)

$(LANE_BUILD)/$(1).odb: $(LANE_STAMPS)/$(1).sum
	@mkdir -p $(LANE_LOGS)
	@echo "layout: $(LANE) $(2)"
	@start=$$$$(date +%s); \
	$$(DBF8K_LANE_PNR_RUN) $(LANE_FLOW)/$(2).tcl > $(LANE_LOGS)/$(1).log 2>&1 || \
	    (tail -20 $(LANE_LOGS)/$(1).log; exit 1) || exit 1; \
	echo "layout: $(LANE) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call lane_stage,1_floorplan,floorplan,$(LANE_NETLIST)))
$(eval $(call lane_stage,2_pins,pins,$(LANE_BUILD)/1_floorplan.odb))
$(eval $(call lane_stage,3_pdn,pdn,$(LANE_BUILD)/2_pins.odb))
$(eval $(call lane_stage,4_scan_swap,scan_swap,$(LANE_BUILD)/3_pdn.odb))
$(eval $(call lane_stage,5_global_place,global_place,$(LANE_BUILD)/4_scan_swap.odb))
$(eval $(call lane_stage,6_register_copies,register_copies,$(LANE_BUILD)/5_global_place.odb))
$(eval $(call lane_stage,7_scan_stitch,scan_stitch,$(LANE_BUILD)/6_register_copies.odb))
$(eval $(call lane_stage,8_repair,repair,$(LANE_BUILD)/7_scan_stitch.odb))
$(eval $(call lane_stage,9_detail_place,detail_place,$(LANE_BUILD)/8_repair.odb $(LANE_FLOW)/spares.tcl))
$(eval $(call lane_stage,10_clock_tree,clock_tree,$(LANE_BUILD)/9_detail_place.odb))
$(eval $(call lane_stage,11_global_route,global_route,$(LANE_BUILD)/10_clock_tree.odb))
$(eval $(call lane_stage,12_detail_route,detail_route,$(LANE_BUILD)/11_global_route.odb))
$(eval $(call lane_stage,13_route_eco,route_eco,$(LANE_BUILD)/12_detail_route.odb $(LAYOUT_HOOKS)))

# Fill, on the routed block
$(LANE_STAMPS)/final.sum: $(LANE_FLOW)/setup.tcl $(LANE_FLOW)/final.tcl $(LANE_ROUTED).odb FORCE
	$(record_inputs)

$(LANE_FINAL).odb: $(LANE_STAMPS)/final.sum
	@mkdir -p $(@D) $(LANE_LOGS)
	@echo "layout: $(LANE) final"
	@$(DBF8K_LANE_PNR_RUN) $(LANE_FLOW)/final.tcl > $(LANE_LOGS)/final.log 2>&1 || (tail -20 $(LANE_LOGS)/final.log; exit 1)

# The stage scripts write the DEF and netlist beside the database. The empty recipes make make read
# their dates again after the stage runs.
$(LANE_PLACED).def $(LANE_PLACED).v: $(LANE_PLACED).odb ;

$(LANE_BUILD)/register_copies.csv: $(LANE_BUILD)/6_register_copies.odb ;

$(LANE_FINAL).def $(LANE_FINAL).v: $(LANE_FINAL).odb ;

lane-place: $(LANE_PLACED).def

lane-route: $(LANE_ROUTED).odb

lane-final: $(LANE_FINAL).gds $(LANE_FINAL).v

$(LANE_FINAL).gds: $(LANE_FINAL).def $(LANE_FLOW)/stream_gds.py
	@echo "stream: $@"
	@$(PYTHON_EXE) $(LANE_FLOW)/stream_gds.py $< $@ > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; exit 1)
	@grep "vias in the GDS" $(@D)/stream.log

# Views without the port drivers, which the timing model would count into every arc
$(LANE_BUILD)/model.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Early views of the placed block, for the top's synthesis and placement
lane-placed-views: $(LANE_PLACED_VIEWS)/$(LANE)_ss.lib $(LANE_PLACED_VIEWS)/$(LANE).lef

$(LANE_PLACED_VIEWS)/$(LANE)_ss.lib $(LANE_PLACED_VIEWS)/$(LANE).lef &: $(LANE_PLACED).odb $(LANE_BUILD)/model.sdc \
        $(LANE_FLOW)/early_views.tcl $(LANE_FLOW)/abstract.tcl
	@mkdir -p $(LANE_PLACED_VIEWS) $(LANE_LOGS)
	@cp $(LANE_BUILD)/model.sdc $(LANE_PLACED_VIEWS)/model.sdc
	@echo "views: $(LANE) ss from the placed block"
	@CORNERS=ss $(DBF8K_LANE_PNR_RUN) $(LANE_FLOW)/early_views.tcl > $(LANE_LOGS)/placed_views.log 2>&1 || \
	    (tail -20 $(LANE_LOGS)/placed_views.log; exit 1)

# Hand-off views of the final block, one timing session a corner
LANE_VIEW_FILES = $(addprefix $(LANE_VIEWS)/$(LANE),.lef .v .gds _ss.lib _tt.lib _ff.lib)

lane-views: $(LANE_VIEW_FILES)
	@cat $(LANE_VIEWS)/clock_insertion_*.txt

# Copy the netlist and GDS under a new name first, because the top reads this folder
$(LANE_VIEWS)/$(LANE).v: $(LANE_FINAL).v
	@mkdir -p $(@D)
	cp $< $@.new && mv -f $@.new $@

$(LANE_VIEWS)/$(LANE).gds: $(LANE_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@.new && mv -f $@.new $@

$(LANE_VIEWS)/$(LANE)_ss.lib $(LANE_VIEWS)/$(LANE).lef &: $(LANE_FINAL).odb $(LANE_BUILD)/model.sdc \
        $(LANE_FLOW)/views.tcl $(LANE_FLOW)/abstract.tcl
	@mkdir -p $(LANE_VIEWS) $(LANE_LOGS)
	@cp $(LANE_BUILD)/model.sdc $(LANE_VIEWS)/model.sdc
	@echo "views: $(LANE) ss (model, abstract)"
	@CORNERS=ss $(DBF8K_LANE_PNR_RUN) $(LANE_FLOW)/views.tcl > $(LANE_LOGS)/views_ss.log 2>&1 || \
	    (tail -20 $(LANE_LOGS)/views_ss.log; exit 1)

$(LANE_VIEWS)/$(LANE)_tt.lib $(LANE_VIEWS)/$(LANE)_ff.lib: $(LANE_VIEWS)/$(LANE)_%.lib: $(LANE_FINAL).odb \
        $(LANE_BUILD)/model.sdc $(LANE_FLOW)/views.tcl
	@mkdir -p $(LANE_VIEWS) $(LANE_LOGS)
	@cp $(LANE_BUILD)/model.sdc $(LANE_VIEWS)/model.sdc
	@echo "views: $(LANE) $* (model)"
	@CORNERS=$* $(DBF8K_LANE_PNR_RUN) $(LANE_FLOW)/views.tcl > $(LANE_LOGS)/views_$*.log 2>&1 || \
	    (tail -20 $(LANE_LOGS)/views_$*.log; exit 1)

# Early sign-off on the placed block
lane-early: $(LANE_PLACED).def
	signoff run signoff/$(LANE).toml --early $(LANE_PLACED).def --out $(LANE_EARLY)

# Pictures of the placed and the routed block
lane-picture: doc/lane_block_placed.png doc/lane_block.png

doc/lane_block_placed.png: $(LANE_PLACED).def $(LANE_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen DEF=$(LANE_PLACED).def IMAGE=$(LANE_BUILD)/placed_full.png openroad -exit \
	    $(LANE_FLOW)/picture.tcl > $(LANE_LOGS)/picture_placed.log 2>&1
	@convert $(LANE_BUILD)/placed_full.png -resize 840x -colors 64 $@

doc/lane_block.png: $(LANE_FINAL).def $(LANE_FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen DEF=$(LANE_FINAL).def IMAGE=$(LANE_BUILD)/routed_full.png openroad -exit \
	    $(LANE_FLOW)/picture.tcl > $(LANE_LOGS)/picture_routed.log 2>&1
	@convert $(LANE_BUILD)/routed_full.png -resize 840x -colors 64 $@

# A final DEF with one wire moved up to M6, which the block must not use
LANE_BAD = $(LANE_BUILD)/bad

.PHONY: test-lane-stream

test-lane-stream: $(LANE_FINAL).def
	@mkdir -p $(LANE_BAD)
	@awk '!done && /NEW M5 \(/ {sub(/NEW M5 \(/, "NEW M6 ("); done = 1} {print}' $< > $(LANE_BAD)/m6_wire.def
	$(call lane_expect_failure,$@,$(PYTHON_EXE) $(LANE_FLOW)/stream_gds.py $(LANE_BAD)/m6_wire.def $(LANE_BAD)/m6_wire.gds,ERROR shapes on layer 60)

# Port budgets and clock transition from the top's placed layout, read with this block's views
# The top's database is read only, and is no prerequisite, so that this target never builds the top.
LANE_TOP_BUILD = build/dbf8k_top
LANE_TOP_STAGE = 9_detail_place
LANE_BUDGETS = CORNERS="ss ff tt" MODE=func TOP_STAGE=$(LANE_TOP_STAGE) LANE_VIEWS=$(LANE_VIEWS) \
    $(DBF8K_LANE_PNR_RUN) scripts/lane_budgets.tcl

lane-budgets:
	@test -f $(LANE_TOP_BUILD)/$(LANE_TOP_STAGE).odb || (echo "no placed top in $(LANE_TOP_BUILD)"; exit 1)
	@mkdir -p $(LANE_LOGS)
	@BUILD_DIR=$(LANE_TOP_BUILD) $(LANE_BUDGETS) > $(LANE_LOGS)/budgets.log 2>&1 || (tail -20 $(LANE_LOGS)/budgets.log; exit 1)
	@grep "^lane " $(LANE_LOGS)/budgets.log

# A top database with one lane copy taken out
test-lane-budgets:
	@mkdir -p $(LANE_BAD)/top
	@TOP_DB=$(LANE_TOP_BUILD)/$(LANE_TOP_STAGE).odb BAD_DB=$(LANE_BAD)/top/$(LANE_TOP_STAGE).odb \
	    $(DBF8K_LANE_PNR_RUN) tests/lane_budgets/drop_lane.tcl > $(LANE_LOGS)/drop_lane.log 2>&1 || \
	    (tail -20 $(LANE_LOGS)/drop_lane.log; exit 1)
	$(call lane_expect_failure,$@,env BUILD_DIR=$(LANE_BAD)/top $(LANE_BUDGETS),no lane block u_chroma_lane\[1\].u_lane)

# Equivalence of the final netlist with the RTL
lane-equivalence: $(LANE_FINAL).v $(LANE_NETLIST)
	@$(LANE_EQUIV_RUN) $(LANE_BUILD)/equivalence $(LANE) $(LANE_FINAL).v $(dir $(LANE_NETLIST)) $(LANE_RTL)

# The final netlist with one XOR turned into an XNOR
test-lane-equivalence: $(LANE_FINAL).v $(LANE_NETLIST)
	@mkdir -p $(LANE_BAD)
	@awk '!done && /^ *XOR2x2_ASAP7_75t_[A-Z]+ / {sub(/XOR2x2/, "XNOR2x2"); done = 1} {print}' $(LANE_FINAL).v > $(LANE_BAD)/xnor.v
	@grep -c "XNOR2x2" $(LANE_BAD)/xnor.v > /dev/null
	$(call lane_expect_failure,$@,$(LANE_EQUIV_RUN) $(LANE_BAD)/equivalence $(LANE) $(LANE_BAD)/xnor.v \
	    $(dir $(LANE_NETLIST)) $(LANE_RTL),not proved equal)

# Route check for CI: slack at every corner after the route ECO, router violations and overflow
# It reads the reports of the routed layout as they stand and builds nothing, so run lane-route first.
.PHONY: lane-check-route

lane-check-route:
	@python3 scripts/check_route_dbf8k.py $(LANE) signoff/pending $(LANE_BUILD)/reports/route_summary.txt \
	    $(LANE_BUILD)/reports/global_route.txt

# Parasitic views of the final block, from its sign-off run's extraction
LANE_SIGNOFF_PARASITICS = build/signoff/$(LANE).full/parasitics
LANE_SPEF_VIEWS = $(addprefix $(LANE_VIEWS)/$(LANE)_,ss.spef tt.spef ff.spef)

.PHONY: lane-spef-views

lane-spef-views: $(LANE_SPEF_VIEWS)

$(LANE_VIEWS)/$(LANE)_%.spef: FORCE
	@test -f $(LANE_SIGNOFF_PARASITICS)/$(shell echo $* | tr a-z A-Z).spef || \
	    (echo "views: no $(LANE_SIGNOFF_PARASITICS)/$(shell echo $* | tr a-z A-Z).spef; run the lane's sign-off first"; exit 1)
	@mkdir -p $(@D)
	cp $(LANE_SIGNOFF_PARASITICS)/$(shell echo $* | tr a-z A-Z).spef $@
