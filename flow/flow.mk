# Implementation flow for raq

PROJECT_DIR ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build/raq
NUM_CORES ?= 8
ASAP7_USE_VT ?= LVT RVT SLVT
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis runs in ORFS, whose platform file would overwrite DONT_USE_CELLS unless it is given here
ORFS_DIR = $(BUILD_DIR)/orfs
SYNTH_ODB = $(ORFS_DIR)/results/asap7/raq/base/1_synth.odb
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
	PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Own OpenROAD stages read these
export PROJECT_DIR BUILD_DIR NUM_CORES ASAP7_USE_VT DONT_USE_CELLS FLOW_HOME
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
LOGS = $(BUILD_DIR)/logs

FLOORPLAN_ODB = $(BUILD_DIR)/2_4_pdn.odb
PLACE_ODB = $(BUILD_DIR)/3_2_place.odb
CTS_ODB = $(BUILD_DIR)/4_1_cts.odb
GROUTE_ODB = $(BUILD_DIR)/5_1_groute.odb

.PHONY: synth floorplan place cts groute groute-trial check-floorplan check-floorplan-bad clean-flow

SHELL = /bin/bash
SIGNATURES = $(BUILD_DIR)/signatures
STAGE_SETTINGS = $(NUM_CORES) $(ASAP7_USE_VT) $(DONT_USE_CELLS)
SYNTH_INPUTS = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) flow/config.mk flow/synth_clock_cells.tcl constraints/func.sdc

.PHONY: FORCE
FORCE:

# Record the content of a stage's inputs. The file is rewritten only when that content changes, so a stage
# is redone for a changed input and never for a touched one.
define signature
	@mkdir -p $(SIGNATURES)
	@{ echo "$(STAGE_SETTINGS)"; cat $(2) | md5sum; } > $(SIGNATURES)/$(1).new
	@cmp -s $(SIGNATURES)/$(1).new $(SIGNATURES)/$(1).md5 || mv $(SIGNATURES)/$(1).new $(SIGNATURES)/$(1).md5
	@rm -f $(SIGNATURES)/$(1).new
endef

# Run one stage script, logging to build/raq/logs
define stage
	@mkdir -p $(LOGS)
	$(OPENROAD) $(PROJECT_DIR)/flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
groute: $(GROUTE_ODB)
groute-trial: $(BUILD_DIR)/3_3_groute_trial.odb
cts: $(CTS_ODB)

# Synthesize afresh whenever the RTL or the synthesis settings change
$(SIGNATURES)/synth.md5: FORCE
	$(call signature,synth,$(SYNTH_INPUTS))

$(SYNTH_ODB): $(SIGNATURES)/synth.md5
	rm -rf $(ORFS_DIR)
	$(ORFS) synth

# Floorplan, pins, taps and grid
$(SIGNATURES)/floorplan.md5: $(SYNTH_ODB) FORCE
	$(call signature,floorplan,$(SYNTH_ODB) flow/floorplan.tcl flow/load.tcl constraints/func.sdc)

$(BUILD_DIR)/2_1_floorplan.odb: $(SIGNATURES)/floorplan.md5
	$(call stage,floorplan)

$(SIGNATURES)/pins.md5: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call signature,pins,$(BUILD_DIR)/2_1_floorplan.odb flow/pins.tcl)

$(BUILD_DIR)/2_2_pins.odb: $(SIGNATURES)/pins.md5
	$(call stage,pins)

$(SIGNATURES)/tapcell.md5: $(BUILD_DIR)/2_2_pins.odb FORCE
	$(call signature,tapcell,$(BUILD_DIR)/2_2_pins.odb flow/tapcell.tcl)

$(BUILD_DIR)/2_3_tapcell.odb: $(SIGNATURES)/tapcell.md5
	$(call stage,tapcell)

$(SIGNATURES)/pdn.md5: $(BUILD_DIR)/2_3_tapcell.odb FORCE
	$(call signature,pdn,$(BUILD_DIR)/2_3_tapcell.odb flow/pdn.tcl)

$(BUILD_DIR)/2_4_pdn.odb: $(SIGNATURES)/pdn.md5
	$(call stage,pdn)

# Scan swap and placement
$(SIGNATURES)/scan_swap.md5: $(FLOORPLAN_ODB) FORCE
	$(call signature,scan_swap,$(FLOORPLAN_ODB) flow/scan_swap.tcl scripts/utilization.tcl)

$(BUILD_DIR)/3_1_scan.odb: $(SIGNATURES)/scan_swap.md5
	$(call stage,scan_swap)
	$(OPENROAD) $(PROJECT_DIR)/scripts/utilization.tcl 2>&1 | tee $(LOGS)/utilization.log; test $${PIPESTATUS[0]} -eq 0

$(SIGNATURES)/global_place.md5: $(BUILD_DIR)/3_1_scan.odb FORCE
	$(call signature,global_place,$(BUILD_DIR)/3_1_scan.odb flow/global_place.tcl)

$(BUILD_DIR)/3_2_global.odb: $(SIGNATURES)/global_place.md5
	$(call stage,global_place)

$(SIGNATURES)/place.md5: $(BUILD_DIR)/3_2_global.odb FORCE
	$(call signature,place,$(BUILD_DIR)/3_2_global.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_clocks.tcl)

$(BUILD_DIR)/3_2_place.odb: $(SIGNATURES)/place.md5
	$(call stage,place)

# Clock trees and timing repair at both corners, from the placed database
$(SIGNATURES)/cts.md5: $(PLACE_ODB) FORCE
	$(call signature,cts,$(PLACE_ODB) flow/cts.tcl flow/load.tcl constraints/func.sdc)

$(CTS_ODB): $(SIGNATURES)/cts.md5
	$(call stage,cts)

# Global route, cut-line use and the layout picture, after the tree
$(SIGNATURES)/groute.md5: $(CTS_ODB) FORCE
	$(call signature,groute,$(CTS_ODB) flow/groute.tcl flow/picture.py)

$(GROUTE_ODB): $(SIGNATURES)/groute.md5
	@mkdir -p $(LOGS)
	ROUTE_IN=4_1_cts ROUTE_OUT=5_1_groute $(OPENROAD) $(PROJECT_DIR)/flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log; \
		test $${PIPESTATUS[0]} -eq 0
	klayout -zz -rd layout_def=$(BUILD_DIR)/5_1_groute.def -rd picture=$(BUILD_DIR)/reports/layout.png -r $(PROJECT_DIR)/flow/picture.py

# Trial global route of the placed database, to judge a floorplan before the tree is built
$(SIGNATURES)/groute_trial.md5: $(PLACE_ODB) FORCE
	$(call signature,groute_trial,$(PLACE_ODB) flow/groute.tcl flow/picture.py)

$(BUILD_DIR)/3_3_groute_trial.odb: $(SIGNATURES)/groute_trial.md5
	@mkdir -p $(LOGS)
	ROUTE_IN=3_2_place ROUTE_OUT=3_3_groute_trial $(OPENROAD) $(PROJECT_DIR)/flow/groute.tcl 2>&1 | tee $(LOGS)/groute_trial.log; \
		test $${PIPESTATUS[0]} -eq 0
	klayout -zz -rd layout_def=$(BUILD_DIR)/3_3_groute_trial.def -rd picture=$(BUILD_DIR)/reports/layout_trial.png -r $(PROJECT_DIR)/flow/picture.py

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) CHECK_START=$(BUILD_DIR)/3_1_scan.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Show that the check rejects a broken floorplan: it must exit 1 and name the faults built into the case
check-floorplan-bad:
	@mkdir -p $(LOGS)
	CHECK_ODB=$(PROJECT_DIR)/tests/cases/bad_floorplan.def $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(LOGS)/check_floorplan_bad.log
	grep -q '^FAIL macro_orientation' $(LOGS)/check_floorplan_bad.log
	grep -q '^FAIL pin_sides' $(LOGS)/check_floorplan_bad.log
	grep -q '^FAIL keepout' $(LOGS)/check_floorplan_bad.log
	grep -q '^FAIL pin_layers' $(LOGS)/check_floorplan_bad.log
	grep -q '^FAIL scan_cells' $(LOGS)/check_floorplan_bad.log
	grep -q '^FAIL chain_clocks' $(LOGS)/check_floorplan_bad.log
	grep -q '^FAIL chain_ends' $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check rejected the broken case as expected"

clean-flow:
	rm -rf $(BUILD_DIR)
