# PHYSICAL FLOW SETTINGS
DESIGN := contrail_pss
THREADS ?= 8
BUILD ?= build
RTL_DIR ?= $(CURDIR)/rtl
OUT := $(BUILD)/$(DESIGN)
CELLS := $(BUILD)/cells
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_VT := RVT LVT SLVT
FLOW_VT := RVT LVT
OPENROAD := openroad -exit -no_init -no_splash
SHELL := /bin/bash

# Only placement runs on all THREADS; the other stages share the machine
LIGHT_THREADS := $(if $(filter 1,$(THREADS)),1,2)

.DELETE_ON_ERROR:
.PHONY: cells synth floorplan pdn scan place faults FORCE

# A stage is redone when the hash of its inputs changes, never on dates alone.
# $(call hash_stamp,STAMP,FILES,SETTINGS)
define hash_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -c1-64; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# CELL LIST
CELL_INPUTS := scripts/cell_list.tcl \
  $(foreach vt,$(CELL_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)

cells: $(CELLS)/dont_use.txt

$(CELLS)/cells.hash: FORCE
	$(call hash_stamp,$@,$(CELL_INPUTS),$(CELL_VT))

$(CELLS)/dont_use.txt: $(CELLS)/cells.hash
	tclsh scripts/cell_list.tcl $(PLATFORM_DIR) $(CELLS) $(CELL_VT)

# SYNTHESIS
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) RTL_DIR=$(RTL_DIR) NUM_CORES=$(LIGHT_THREADS)
SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.v)) flow/config.mk flow/contrail_pss.sdc $(CELLS)/dont_use.txt

synth: $(OUT)/1_synth.v

$(OUT)/synth.hash: $(CELLS)/dont_use.txt FORCE
	$(call hash_stamp,$@,$(SYNTH_INPUTS),$(RTL_DIR))

# The platform sets its own DONT_USE_CELLS, so the list goes on the command line
$(OUT)/1_synth.v: $(OUT)/synth.hash
	rm -rf $(ORFS_WORK)/*/asap7/$(DESIGN)
	$(ORFS) DONT_USE_CELLS="$(shell cat $(CELLS)/dont_use.txt)" synth
	mkdir -p $(OUT)/logs
	cp $(ORFS_LOGS)/1_*.log $(OUT)/logs/
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(OUT)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $(OUT)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OPENROAD STAGES
# Every stage stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro, a cell off the approved list or an unconnected supply (flow/common.tcl)
STAGE_ENV = FLOW_BUILD=$(OUT) FLOW_CELLS=$(CELLS) FLOW_SDC=$(CURDIR)/flow/contrail_pss.sdc \
  FLOW_VT="$(FLOW_VT)" PLATFORM_DIR=$(PLATFORM_DIR)
STAGE_COMMON := flow/common.tcl flow/settings.tcl flow/contrail_pss.sdc $(CELLS)/dont_use.txt
# $(call run_stage,SCRIPT,LOG,THREADS)
define run_stage
	mkdir -p $(OUT)/logs
	$(STAGE_ENV) $(OPENROAD) -threads $(3) $(1) 2>&1 | tee $(OUT)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

floorplan: $(OUT)/2_floorplan.odb

$(OUT)/floorplan.hash: $(OUT)/1_synth.v FORCE
	$(call hash_stamp,$@,$(OUT)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(STAGE_COMMON))

$(OUT)/2_floorplan.odb: $(OUT)/floorplan.hash
	$(call run_stage,flow/floorplan.tcl,2_floorplan,$(LIGHT_THREADS))

pdn: $(OUT)/3_pdn.odb

$(OUT)/pdn.hash: $(OUT)/2_floorplan.odb FORCE
	$(call hash_stamp,$@,$(OUT)/2_floorplan.odb flow/pdn.tcl $(STAGE_COMMON))

$(OUT)/3_pdn.odb: $(OUT)/pdn.hash
	$(call run_stage,flow/pdn.tcl,3_pdn,$(LIGHT_THREADS))

scan: $(OUT)/4_scan.odb

$(OUT)/scan.hash: $(OUT)/3_pdn.odb FORCE
	$(call hash_stamp,$@,$(OUT)/3_pdn.odb flow/scan_replace.tcl $(STAGE_COMMON))

$(OUT)/4_scan.odb: $(OUT)/scan.hash
	$(call run_stage,flow/scan_replace.tcl,4_scan,$(LIGHT_THREADS))

place: $(OUT)/5_2_detail_place.odb

$(OUT)/global_place.hash: $(OUT)/4_scan.odb FORCE
	$(call hash_stamp,$@,$(OUT)/4_scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_COMMON))

$(OUT)/5_1_global_place.odb: $(OUT)/global_place.hash
	$(call run_stage,flow/global_place.tcl,5_1_global_place,$(THREADS))

$(OUT)/detail_place.hash: $(OUT)/5_1_global_place.odb FORCE
	$(call hash_stamp,$@,$(OUT)/5_1_global_place.odb flow/detail_place.tcl $(STAGE_COMMON))

$(OUT)/5_2_detail_place.odb: $(OUT)/detail_place.hash
	$(call run_stage,flow/detail_place.tcl,5_2_detail_place,$(THREADS))

# FLOORPLAN CHECK
CHECK_ENV = CHECK_PLACED=$(OUT)/5_2_detail_place.odb CHECK_START=$(OUT)/4_scan.odb

.PHONY: check-floorplan
check-floorplan: $(OUT)/5_2_detail_place.odb
	$(CHECK_ENV) CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# FAULT TESTS
FAULTS := $(BUILD)/faults

faults: fault-cells fault-stages fault-floorplan

# A constraint that matches nothing and a clock left out must each stop a stage
.PHONY: fault-stages
fault-stages: $(OUT)/1_synth.v $(CELLS)/dont_use.txt
	rm -rf $(FAULTS)/stages && mkdir -p $(FAULTS)/stages
	ln -s $(abspath $(OUT))/1_synth.v $(FAULTS)/stages/1_synth.v
	! $(STAGE_ENV) FLOW_BUILD=$(FAULTS)/stages FLOW_SDC=$(CURDIR)/tests/faults/unmatched.sdc \
	  $(OPENROAD) -threads $(LIGHT_THREADS) flow/floorplan.tcl > $(FAULTS)/stages/unmatched.log 2>&1
	grep -q "ERROR: constraints:.*s_axis4_tvalid" $(FAULTS)/stages/unmatched.log
	! $(STAGE_ENV) FLOW_BUILD=$(FAULTS)/stages FLOW_SDC=$(CURDIR)/tests/faults/unclocked.sdc \
	  $(OPENROAD) -threads $(LIGHT_THREADS) flow/floorplan.tcl > $(FAULTS)/stages/unclocked.log 2>&1
	grep -q "ERROR: timing not fully constrained" $(FAULTS)/stages/unclocked.log
	test ! -e $(FAULTS)/stages/2_floorplan.odb
	@echo "fault-stages: unmatched and unclocked constraints rejected"

# Settings that put the pins on the wrong edges must fail the check
.PHONY: fault-floorplan
fault-floorplan: $(OUT)/5_2_detail_place.odb
	mkdir -p $(FAULTS)
	! $(CHECK_ENV) CHECK_SETTINGS=tests/faults/pins_wrong_side.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FAULTS)/pins_wrong_side.log 2>&1
	grep -q "FAIL settings_pin_sides" $(FAULTS)/pins_wrong_side.log
	@echo "fault-floorplan: pins on the wrong side rejected"

.PHONY: fault-cells
fault-cells:
	rm -rf $(FAULTS)/cells && mkdir -p $(FAULTS)/cells/unknown/lib/NLDM $(FAULTS)/cells/weak/lib/NLDM $(FAULTS)/cells/weak/lef $(FAULTS)/cells/empty
	ln -s $(PLATFORM_DIR)/lef $(FAULTS)/cells/unknown/lef
	ln -s $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_* $(FAULTS)/cells/unknown/lib/NLDM/
	cp tests/faults/cell_list_unknown.lib $(FAULTS)/cells/unknown/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_fault.lib
	for family in AO INVBUF OA SEQ SIMPLE; do cp tests/faults/cell_list_weak.lib $(FAULTS)/cells/weak/lib/NLDM/asap7sc7p5t_$${family}_RVT_SS_nldm_fault.lib; done
	cp tests/faults/cell_list_weak.lef $(FAULTS)/cells/weak/lef/asap7sc7p5t_28_R_1x_fault.lef
	! tclsh scripts/cell_list.tcl $(FAULTS)/cells/unknown $(FAULTS)/cells/out RVT 2> $(FAULTS)/cells/unknown.log
	grep -q "cannot classify MUX2x1_ASAP7_75t_R" $(FAULTS)/cells/unknown.log
	! tclsh scripts/cell_list.tcl $(FAULTS)/cells/weak $(FAULTS)/cells/out RVT 2> $(FAULTS)/cells/weak.log
	grep -q "no cell approved" $(FAULTS)/cells/weak.log
	! tclsh scripts/cell_list.tcl $(FAULTS)/cells/empty $(FAULTS)/cells/out RVT 2> $(FAULTS)/cells/empty.log
	grep -q "no AO library" $(FAULTS)/cells/empty.log
	test ! -e $(FAULTS)/cells/out
	@echo "fault-cells: every bad input rejected"

# FUNCTION AND SIGN-OFF
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: bench function model early image ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

model:
	bash model/run_models.sh $(BUILD)/model

early: $(OUT)/5_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/5_1_global_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# Layout picture for the README, from the placed database
image: $(OUT)/5_2_detail_place.odb
	FLOW_BUILD=$(OUT) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl
	convert $(OUT)/5_place.png -resize 500x500 runs/placed.png

# CONTINUOUS INTEGRATION
# The flow runs through detailed placement; every stage stops on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an unconnected supply. Keep-outs are judged only once cells are legalized.

ci:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory faults
	@echo "ci: function checks, flow through detailed placement, early sign-off, floorplan check and fault tests passed"
