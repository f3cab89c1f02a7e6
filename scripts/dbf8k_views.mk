# Hand-off views of the 8K120 top

# The views read the top's final layout, the parasitics of its sign-off run, the lane block's views and
# the 8K120 reports as they stand, and never start a flow. Their sources are hashed into stamps, as
# the top's flow hashes the lane views, so the views are written again only when a source changed.
DBF8K_VIEWS_THREADS = 4
DBF8K_VIEWS = $(DBF8K_TOP_BUILD)/views
DBF8K_VIEWS_LAYOUT = $(DBF8K_TOP_FINAL)
DBF8K_VIEWS_SIGNOFF = build/signoff/$(DBF8K_TOP).full
DBF8K_VIEWS_PARASITICS = $(DBF8K_VIEWS_SIGNOFF)/parasitics
DBF8K_VIEWS_LANE_LAYOUT = build/dbf_lane_block/final/dbf_lane_block
DBF8K_VIEWS_LANE_SIGNOFF = build/signoff/dbf_lane_block.full
DBF8K_VIEWS_REPORTS = build/dbf8k_reports/final
DBF8K_VIEWS_SPARE_PLAN = $(DBF8K_TOP_BUILD)/spare_clusters.txt
DBF8K_VIEWS_SPARE_REPORT = $(DBF8K_TOP_BUILD)/reports/spare_report.rpt
DBF8K_VIEWS_STAMPS = $(DBF8K_TOP_STAMPS)
DBF8K_VIEWS_LOGS = $(DBF8K_TOP_LOGS)
DBF8K_VIEWS_BAD = $(DBF8K_TOP_BUILD)/bad
DBF8K_VIEWS_CHECK = $(DBF8K_TOP_BUILD)/views_check

DBF8K_VIEW_FILES = $(addprefix $(DBF8K_VIEWS)/$(DBF8K_TOP),.gds .lef .v _memories.v _ss.lib _tt.lib _ff.lib \
    _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc _spares.txt) \
    $(addprefix $(DBF8K_VIEWS)/dbf_lane_block,.v _ss.spef _tt.spef _ff.spef) \
    $(DBF8K_VIEWS)/clones.txt $(DBF8K_VIEWS)/stage_balance.rpt
DBF8K_VIEWS_SESSION = BUILD_DIR=$(DBF8K_TOP_BUILD) LANE_VIEWS=$(DBF8K_LANE_VIEWS) LAYOUT=$(DBF8K_VIEWS_LAYOUT) \
    VIEWS=$(DBF8K_VIEWS) PARASITICS=$(DBF8K_VIEWS_PARASITICS) SPARE_PLAN=$(DBF8K_VIEWS_SPARE_PLAN) \
    $(DBF8K_VIEWS_PNR_RUN)

.PHONY: dbf8k-views dbf8k-check-views test-dbf8k-check-views

dbf8k-views: $(DBF8K_VIEW_FILES)
	@echo "views: $(words $(DBF8K_VIEW_FILES)) files in $(DBF8K_VIEWS)"

# Copy a source as it stands, and only when it differs from the view
# dbf8k_view_copy VIEW, SOURCE
define dbf8k_view_copy
$(1): FORCE
	@test -f $(2) || (echo "views: no $(2)"; exit 1)
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || (cp $(2) $$@.new && mv -f $$@.new $$@ && echo "views: copied $(2)")
endef
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/$(DBF8K_TOP).gds,$(DBF8K_VIEWS_LAYOUT).gds))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/$(DBF8K_TOP).v,$(DBF8K_VIEWS_LAYOUT).v))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/dbf_lane_block.v,$(DBF8K_LANE_VIEWS)/dbf_lane_block.v))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/clones.txt,$(DBF8K_VIEWS_REPORTS)/clones.txt))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/$(DBF8K_TOP)_ss.spef,$(DBF8K_VIEWS_PARASITICS)/SS.spef))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/$(DBF8K_TOP)_tt.spef,$(DBF8K_VIEWS_PARASITICS)/TT.spef))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/$(DBF8K_TOP)_ff.spef,$(DBF8K_VIEWS_PARASITICS)/FF.spef))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/dbf_lane_block_ss.spef,$(DBF8K_LANE_VIEWS)/dbf_lane_block_ss.spef))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/dbf_lane_block_tt.spef,$(DBF8K_LANE_VIEWS)/dbf_lane_block_tt.spef))
$(eval $(call dbf8k_view_copy,$(DBF8K_VIEWS)/dbf_lane_block_ff.spef,$(DBF8K_LANE_VIEWS)/dbf_lane_block_ff.spef))

# Put the stage definitions of the specification ahead of the measured report of both levels
$(DBF8K_VIEWS)/stage_balance.rpt: doc/specification_8k120.rst FORCE
	@test -f $(DBF8K_VIEWS_REPORTS)/stage_balance.rpt || (echo "views: no $(DBF8K_VIEWS_REPORTS)/stage_balance.rpt"; exit 1)
	@mkdir -p $(@D)
	@awk '/^Pipeline$$/ {on = 1} /^Boundary budgets$$/ {on = 0} on' $< > $@.new
	@grep -q "^Stage  Level    Registers" $@.new || (echo "views: no stage table in $<"; rm $@.new; exit 1)
	@cat $(DBF8K_VIEWS_REPORTS)/stage_balance.rpt >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: wrote $@"; fi

# Record the hash of the timing sessions' sources, rewriting the stamp only when one changed
DBF8K_VIEWS_SOURCES = $(DBF8K_VIEWS_LAYOUT).odb $(addprefix $(DBF8K_VIEWS_PARASITICS)/,SS.spef TT.spef FF.spef) \
    $(addprefix $(DBF8K_LANE_VIEWS)/dbf_lane_block,.lef _ss.lib _tt.lib _ff.lib) $(DBF8K_VIEWS_SPARE_PLAN)

$(DBF8K_VIEWS_STAMPS)/views.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(DBF8K_VIEWS_SOURCES); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	@sha256sum $(DBF8K_VIEWS_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The timing models are written without the port drivers, which would add the driving cell's
# delay to every arc of the model.
$(DBF8K_VIEWS)/model.sdc: $(DBF8K_TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

DBF8K_VIEWS_SCRIPTS = $(DBF8K_TOP_FLOW)/setup.tcl $(DBF8K_TOP_FLOW)/views.tcl scripts/spare_use.tcl

$(DBF8K_VIEWS)/$(DBF8K_TOP)_ss.lib $(DBF8K_VIEWS)/$(DBF8K_TOP).lef $(DBF8K_VIEWS)/$(DBF8K_TOP)_memories.v \
        $(DBF8K_VIEWS)/$(DBF8K_TOP)_spares.txt &: $(DBF8K_VIEWS_STAMPS)/views.sum $(DBF8K_VIEWS)/model.sdc $(DBF8K_VIEWS_SCRIPTS)
	@mkdir -p $(DBF8K_VIEWS_LOGS)
	@echo "views: $(DBF8K_TOP) ss (model, abstract, memories, spares)"
	@start=$$(date +%s); \
	CORNERS=ss $(DBF8K_VIEWS_SESSION) $(DBF8K_TOP_FLOW)/views.tcl > $(DBF8K_VIEWS_LOGS)/views_ss.log 2>&1 || \
	    (tail -20 $(DBF8K_VIEWS_LOGS)/views_ss.log; exit 1) || exit 1; \
	grep -E "^(clock ss|views:)" $(DBF8K_VIEWS_LOGS)/views_ss.log; \
	echo "views: $(DBF8K_TOP) ss took $$(( $$(date +%s) - start )) s"

$(DBF8K_VIEWS)/$(DBF8K_TOP)_tt.lib $(DBF8K_VIEWS)/$(DBF8K_TOP)_ff.lib: $(DBF8K_VIEWS)/$(DBF8K_TOP)_%.lib: \
        $(DBF8K_VIEWS_STAMPS)/views.sum $(DBF8K_VIEWS)/model.sdc $(DBF8K_VIEWS_SCRIPTS)
	@mkdir -p $(DBF8K_VIEWS_LOGS)
	@echo "views: $(DBF8K_TOP) $* (model)"
	@start=$$(date +%s); \
	CORNERS=$* $(DBF8K_VIEWS_SESSION) $(DBF8K_TOP_FLOW)/views.tcl > $(DBF8K_VIEWS_LOGS)/views_$*.log 2>&1 || \
	    (tail -20 $(DBF8K_VIEWS_LOGS)/views_$*.log; exit 1) || exit 1; \
	grep -E "^(clock $*|views:)" $(DBF8K_VIEWS_LOGS)/views_$*.log; \
	echo "views: $(DBF8K_TOP) $* took $$(( $$(date +%s) - start )) s"

# Port budgets as numbers, the -max ones from the slow corner and the -min ones from the fast corner
$(DBF8K_VIEWS)/$(DBF8K_TOP)_func.sdc $(DBF8K_VIEWS)/$(DBF8K_TOP)_shift.sdc &: $(DBF8K_VIEWS_STAMPS)/views.sum \
        $(DBF8K_TOP_FLOW)/setup.tcl $(DBF8K_TOP_FLOW)/views_sdc.tcl $(DBF8K_TOP_SDC) $(DBF8K_TOP_SHIFT_SDC)
	@mkdir -p $(DBF8K_VIEWS) $(DBF8K_VIEWS_LOGS)
	@rm -f $(DBF8K_VIEWS)/clock_arrival_*.txt
	@for corner in ss ff; do \
	    echo "views: $(DBF8K_TOP) $$corner (port budgets)"; \
	    CORNERS=$$corner $(DBF8K_VIEWS_SESSION) $(DBF8K_TOP_FLOW)/views_sdc.tcl > $(DBF8K_VIEWS_LOGS)/views_sdc_$$corner.log 2>&1 || \
	        (tail -20 $(DBF8K_VIEWS_LOGS)/views_sdc_$$corner.log; exit 1) || exit 1; \
	done
	@grep -h "^views:" $(DBF8K_VIEWS_LOGS)/views_sdc_ss.log $(DBF8K_VIEWS_LOGS)/views_sdc_ff.log

# Views against the layout, both sign-off runs and the flat timing of both levels at every corner
DBF8K_CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --top $(DBF8K_TOP) --corners ss,tt,ff --pnr "$(DBF8K_VIEWS_PNR_RUN)" \
    --layout $(DBF8K_VIEWS_LAYOUT) --signoff $(DBF8K_VIEWS_SIGNOFF) --reports $(DBF8K_VIEWS_REPORTS) \
    --spare-plan $(DBF8K_VIEWS_SPARE_PLAN) --spare-report $(DBF8K_VIEWS_SPARE_REPORT) \
    --lane-layout $(DBF8K_VIEWS_LANE_LAYOUT) --lane-signoff $(DBF8K_VIEWS_LANE_SIGNOFF) --work $(DBF8K_VIEWS_CHECK)

dbf8k-check-views: dbf8k-views
	@$(DBF8K_CHECK_VIEWS) $(DBF8K_VIEWS)

# Run a check on a bad input, which must fail with the given text
# dbf8k_views_expect_failure NAME, COMMAND, TEXT
define dbf8k_views_expect_failure
	@mkdir -p $(DBF8K_VIEWS_LOGS)
	@echo "$(1): a bad input must fail"
	@if $(2) > $(DBF8K_VIEWS_LOGS)/$(1).log 2>&1; then echo "$(1): the bad input passed"; exit 1; fi
	@grep -q "$(3)" $(DBF8K_VIEWS_LOGS)/$(1).log || \
	    (tail -5 $(DBF8K_VIEWS_LOGS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1)
	@grep -m 3 "$(3)" $(DBF8K_VIEWS_LOGS)/$(1).log; echo "$(1): the bad input failed as it must"
endef

# A clock pin moved along its edge in the abstract, and a setup arc 30 ps shorter in the slow model
test-dbf8k-check-views: dbf8k-views
	@rm -rf $(DBF8K_VIEWS_BAD)/views_pin $(DBF8K_VIEWS_BAD)/views_arc
	@mkdir -p $(DBF8K_VIEWS_BAD)
	@cp -rs $(abspath $(DBF8K_VIEWS)) $(DBF8K_VIEWS_BAD)/views_pin
	@rm $(DBF8K_VIEWS_BAD)/views_pin/$(DBF8K_TOP).lef
	@awk '/^  PIN core_clk$$/ {pin = 1} pin && /^ *RECT / {$$2 += 1; $$4 += 1; $$0 = "        " $$0; pin = 0} {print}' \
	    $(DBF8K_VIEWS)/$(DBF8K_TOP).lef > $(DBF8K_VIEWS_BAD)/views_pin/$(DBF8K_TOP).lef
	$(call dbf8k_views_expect_failure,$@-pin,$(DBF8K_CHECK_VIEWS) $(DBF8K_VIEWS_BAD)/views_pin,FAIL  pin core_clk)
	@cp -rs $(abspath $(DBF8K_VIEWS)) $(DBF8K_VIEWS_BAD)/views_arc
	@rm $(DBF8K_VIEWS_BAD)/views_arc/$(DBF8K_TOP)_ss.lib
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
	    {print}' $(DBF8K_VIEWS)/$(DBF8K_TOP)_ss.lib > $(DBF8K_VIEWS_BAD)/views_arc/$(DBF8K_TOP)_ss.lib
	@if cmp -s $(DBF8K_VIEWS)/$(DBF8K_TOP)_ss.lib $(DBF8K_VIEWS_BAD)/views_arc/$(DBF8K_TOP)_ss.lib; then \
	    echo "$@-arc: no setup arc of core_rst_n to shorten in the slow model"; exit 1; fi
	$(call dbf8k_views_expect_failure,$@-arc,$(DBF8K_CHECK_VIEWS) $(DBF8K_VIEWS_BAD)/views_arc,FAIL  setup core_rst_n)
