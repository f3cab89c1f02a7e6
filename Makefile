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
PLACED = $(BUILD)/8_detail_place
EARLY = build/signoff/$(TOP).early

export BUILD_DIR = $(BUILD)
export THREADS

.PHONY: all synth floorplan place picture early check-floorplan equivalence ci clean FORCE
.DELETE_ON_ERROR:

all: place

# Record the hash of a target's inputs; the file is rewritten only when they change
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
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
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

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
$(eval $(call stage,6_scan_stitch,scan_stitch,$(BUILD)/5_global_place.odb))
$(eval $(call stage,7_repair,repair,$(BUILD)/6_scan_stitch.odb))
$(eval $(call stage,8_detail_place,detail_place,$(BUILD)/7_repair.odb))

$(PLACED).def $(PLACED).v: $(PLACED).odb

floorplan: $(BUILD)/4_scan_swap.odb

place: $(PLACED).odb

# Picture of the placed layout
picture: doc/layout_placed.png

doc/layout_placed.png: $(PLACED).def $(FLOW)/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen DEF=$(PLACED).def IMAGE=$@ openroad -exit $(FLOW)/picture.tcl > $(LOGS)/picture.log 2>&1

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

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACED).v $(NETLIST)
	@$(EQUIV_RUN) $(BUILD)/equivalence $(PLACED).v $(SYNTH_DIR)/stages $(RTL)

# What CI runs after the testbench
ci: synth floorplan place early check-floorplan equivalence

clean:
	rm -rf $(BUILD)
