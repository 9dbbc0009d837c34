# PHYSICAL FLOW SETTINGS
DESIGN := contrail_pss
THREADS ?= 8
BUILD ?= build
RTL_DIR ?= $(CURDIR)/rtl
OUT := $(BUILD)/$(DESIGN)
CELLS := $(BUILD)/cells
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_VT := RVT LVT SLVT
FLOW_VT := RVT LVT SLVT
OPENROAD := openroad -exit -no_init -no_splash
SHELL := /bin/bash

# Placement, the tree, routing and the ECO run on all THREADS; the lighter stages share the machine
LIGHT_THREADS := $(if $(filter 1,$(THREADS)),1,2)

.DELETE_ON_ERROR:
.PHONY: cells synth floorplan pdn scan place cts route eco hold final gds views faults FORCE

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

# The RTL's content counts, not the folder of the checkout that holds it
$(OUT)/synth.hash: $(CELLS)/dont_use.txt FORCE
	$(call hash_stamp,$@,$(SYNTH_INPUTS))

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

# CLOCK TREE, ROUTING AND FINISH
# $(call clock_report,DATABASE,SPEF,LOG) reports each clock's insertion delay and skew at each corner,
# and fails where a clock has no tree
define clock_report
	$(STAGE_ENV) CLOCK_DB=$(1) CLOCK_SPEF=$(2) $(OPENROAD) -threads $(LIGHT_THREADS) scripts/clock_report.tcl 2>&1 | tee $(OUT)/logs/$(3).log; test $${PIPESTATUS[0]} -eq 0
endef

cts: $(OUT)/5_3_cts.odb

$(OUT)/cts.hash: $(OUT)/5_2_detail_place.odb FORCE
	$(call hash_stamp,$@,$(OUT)/5_2_detail_place.odb flow/cts.tcl flow/scan_order.tcl flow/scan_stitch.tcl scripts/clock_report.tcl $(STAGE_COMMON))

$(OUT)/5_3_cts.odb: $(OUT)/cts.hash
	$(call run_stage,flow/cts.tcl,5_3_cts,$(THREADS))
	$(call clock_report,$@,,5_3_cts_clock)

# The stage orders the chains again and writes their list beside its database
$(OUT)/5_3_scan_chains.txt: $(OUT)/5_3_cts.odb

route: $(OUT)/5_5_detail_route.odb

$(OUT)/global_route.hash: $(OUT)/5_3_cts.odb FORCE
	$(call hash_stamp,$@,$(OUT)/5_3_cts.odb flow/global_route.tcl $(STAGE_COMMON))

$(OUT)/5_4_global_route.odb: $(OUT)/global_route.hash
	$(call run_stage,flow/global_route.tcl,5_4_global_route,$(THREADS))

$(OUT)/detail_route.hash: $(OUT)/5_4_global_route.odb FORCE
	$(call hash_stamp,$@,$(OUT)/5_4_global_route.odb flow/detail_route.tcl $(STAGE_COMMON))

$(OUT)/5_5_detail_route.odb: $(OUT)/detail_route.hash
	$(call run_stage,flow/detail_route.tcl,5_5_detail_route,$(THREADS))

# ECO: threshold swap on extracted wires, in two sessions (flow/eco_extract.tcl, flow/eco.tcl)
eco: $(OUT)/5_6_eco.odb

$(OUT)/eco.hash: $(OUT)/5_5_detail_route.odb FORCE
	$(call hash_stamp,$@,$(OUT)/5_5_detail_route.odb flow/eco_extract.tcl flow/eco.tcl flow/rename_nets.tcl $(STAGE_COMMON))

$(OUT)/5_6_eco.odb: $(OUT)/eco.hash
	$(call run_stage,flow/eco_extract.tcl,5_6_eco_extract,$(LIGHT_THREADS))
	$(call run_stage,flow/eco.tcl,5_6_eco,$(THREADS))
	rm -f $(OUT)/5_6_eco_named.odb $(OUT)/5_6_eco.spef

# Hold ECO: threshold swap to slower cells on the worst hold paths on extracted wires, in two
# sessions (flow/hold_extract.tcl, flow/hold_eco.tcl)
hold: $(OUT)/5_7_hold.odb

$(OUT)/hold.hash: $(OUT)/5_6_eco.odb FORCE
	$(call hash_stamp,$@,$(OUT)/5_6_eco.odb flow/hold_extract.tcl flow/hold_eco.tcl $(STAGE_COMMON))

$(OUT)/5_7_hold.odb: $(OUT)/hold.hash
	$(call run_stage,flow/hold_extract.tcl,5_7_hold_extract,$(LIGHT_THREADS))
	$(call run_stage,flow/hold_eco.tcl,5_7_hold,$(THREADS))
	rm -f $(OUT)/5_7_hold_input.spef

final: $(OUT)/6_final.odb

$(OUT)/final.hash: $(OUT)/5_7_hold.odb FORCE
	$(call hash_stamp,$@,$(OUT)/5_7_hold.odb flow/finish.tcl flow/rename_nets.tcl $(STAGE_COMMON))

# The stage also writes the DEF for the GDS and the extracted SPEF. Its clock report is one of
# the own checks (clock-report), so that a failing report leaves the database for sign-off.
$(OUT)/6_final.odb: $(OUT)/final.hash
	$(call run_stage,flow/finish.tcl,6_final,$(LIGHT_THREADS))

$(OUT)/6_final.def $(OUT)/6_final.spef: $(OUT)/6_final.odb ;

# GDS
# KLayout merges the cells' GDS into the final DEF as ORFS does. Its technology file is a run-time
# copy whose LEF paths count from the DEF's folder. From any other folder KLayout still writes a GDS,
# without its vias, and only warns, so every warning but the note on units stops the step.
# The kit has no GDS of the SRAMs, so their cells stay empty.
SRAM_MASTERS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
GDS_TOOLS := $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py
GDS_INPUTS := $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS) $(GDS_TOOLS)

gds: $(OUT)/6_final.gds

$(OUT)/gds.hash: $(OUT)/6_final.def FORCE
	$(call hash_stamp,$@,$(OUT)/6_final.def $(GDS_INPUTS))

$(OUT)/6_final.gds: $(OUT)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(OUT)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0
	! grep "^Warning:" $(OUT)/logs/6_gds.log | grep -v "DEF UNITS does not match reader DBU"

# HAND-OFF VIEWS
# The abstract and the netlist come from one session, each mode's constraints from another, and each
# corner's Liberty and SPEF from a session with only that corner loaded
VIEWS := $(OUT)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

views: $(VIEW_FILES)

$(OUT)/views.hash: $(OUT)/6_final.odb $(OUT)/6_final.spef FORCE
	$(call hash_stamp,$@,$(OUT)/6_final.odb $(OUT)/6_final.spef flow/views.tcl $(STAGE_COMMON))

# $(call view_session,VARIABLE=VALUE,LOG)
define view_session
	mkdir -p $(OUT)/logs
	$(1) $(STAGE_ENV) $(OPENROAD) -threads $(LIGHT_THREADS) flow/views.tcl 2>&1 | tee $(OUT)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

$(VIEWS)/$(DESIGN).lef: $(OUT)/views.hash
	$(call view_session,,views)

$(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN).lef ;

$(VIEWS)/$(DESIGN)_%.sdc: $(OUT)/views.hash
	$(call view_session,VIEW_MODE=$*,views_$*)

$(VIEWS)/$(DESIGN)_%.lib: $(OUT)/views.hash
	$(call view_session,VIEW_CORNER=$*,views_$*)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef): $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.lib ;

# FLOORPLAN CHECK
# CI sets PLACED_ODB to a copy of the global placement legalized without repair (see ci)
PLACED_ODB ?= $(OUT)/5_2_detail_place.odb
CHECK_ENV = CHECK_PLACED=$(PLACED_ODB) CHECK_START=$(OUT)/4_scan.odb

.PHONY: check-floorplan
check-floorplan: $(PLACED_ODB)
	$(CHECK_ENV) CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# FAULT TESTS
FAULTS := $(BUILD)/faults

faults: fault-cells fault-stages fault-floorplan fault-xcheck fault-release-order fault-scan-sim fault-check-cells fault-clock fault-formal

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
fault-floorplan: $(PLACED_ODB)
	mkdir -p $(FAULTS)
	! $(CHECK_ENV) CHECK_SETTINGS=tests/faults/pins_wrong_side.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FAULTS)/pins_wrong_side.log 2>&1
	grep -q "FAIL settings_pin_sides" $(FAULTS)/pins_wrong_side.log
	! $(CHECK_ENV) CHECK_SETTINGS=tests/faults/outline_grown.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FAULTS)/outline_grown.log 2>&1
	grep -q "FAIL settings_outline" $(FAULTS)/outline_grown.log
	@echo "fault-floorplan: pins on the wrong side and a core off the frozen outline rejected"

# A database without a clock tree must fail the clock report
.PHONY: fault-clock
fault-clock: $(PLACED_ODB)
	mkdir -p $(FAULTS)
	! $(STAGE_ENV) CLOCK_DB=$(PLACED_ODB) $(OPENROAD) -threads $(LIGHT_THREADS) scripts/clock_report.tcl > $(FAULTS)/clock_no_tree.log 2>&1
	grep -q "ERROR: clock report: no clock tree" $(FAULTS)/clock_no_tree.log
	@echo "fault-clock: a database without a clock tree rejected"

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

# The write response valid without its reset must be found unknown by the four-state run
.PHONY: fault-xcheck
fault-xcheck:
	rm -rf $(FAULTS)/xcheck && mkdir -p $(FAULTS)/xcheck
	cp -r $(RTL_DIR) $(FAULTS)/xcheck/rtl
	sed -i -f tests/faults/xcheck_bvalid_reset.sed $(FAULTS)/xcheck/rtl/pss_control_axil.v
	! cmp -s $(RTL_DIR)/pss_control_axil.v $(FAULTS)/xcheck/rtl/pss_control_axil.v
	! $(MAKE) --no-print-directory xcheck RTL_DIR=$(abspath $(FAULTS))/xcheck/rtl CHECKS=$(FAULTS)/xcheck > $(FAULTS)/xcheck/run.log 2>&1
	grep -q "xcheck: FAIL s_axil_bvalid is x" $(FAULTS)/xcheck/run.log
	@echo "fault-xcheck: write response without reset found unknown"

# A release search that runs downward must fail the release run at its first pick after the core reset.
# The bench runs through signoff in a copy of the sources with the mutated arbiter.
.PHONY: fault-release-order
fault-release-order:
	rm -rf $(FAULTS)/release && mkdir -p $(FAULTS)/release
	cp -r design.json rtl tb signoff $(FAULTS)/release/
	sed -i -f tests/faults/release_downward.sed $(FAULTS)/release/rtl/pss_egress_pick.v
	test "$$(diff rtl/pss_egress_pick.v $(FAULTS)/release/rtl/pss_egress_pick.v | grep -c '^>')" -eq 17
	! (cd $(FAULTS)/release && signoff run signoff/$(DESIGN).toml --only bench -j $(SIGNOFF_CORES) --out bench) > $(FAULTS)/release/run.log 2>&1
	grep -q "bench  *15 of 16 items passed" $(FAULTS)/release/run.log
	grep -q "^BENCH FAIL release order (five contexts releasing): release 0 went to context 14, expected 1 " \
	  "$(FAULTS)/release/bench/bench/run.test=release,seed=7.log"
	@echo "fault-release-order: a downward release search rejected"

# A chain that skips one flop must fail the shift of that chain alone
.PHONY: fault-scan-sim
fault-scan-sim:
	rm -rf $(FAULTS)/scan && mkdir -p $(FAULTS)/scan
	FAULT_DB=$(SCAN_DB) FAULT_CHAINS=$(SCAN_CHAINS) FAULT_OUT=$(FAULTS)/scan/chain_skip.odb \
	  $(OPENROAD) -threads $(LIGHT_THREADS) tests/faults/scan_chain_skip.tcl > $(FAULTS)/scan/fault.log 2>&1
	! $(MAKE) --no-print-directory scan-sim SCAN_DB=$(FAULTS)/scan/chain_skip.odb SCAN_CHAINS=$(SCAN_CHAINS) CHECKS=$(FAULTS)/scan > $(FAULTS)/scan/run.log 2>&1
	grep -q "^scan_shift: FAIL chain 7:" $(FAULTS)/scan/run.log
	test $$(grep -c "^scan_shift: PASS chain" $(FAULTS)/scan/run.log) -eq 15
	@echo "fault-scan-sim: chain 7 found broken"

# A cell off the approved list and an SLVT share over the limit must each fail the cell check
.PHONY: fault-check-cells
fault-check-cells: $(CELLS)/dont_use.txt
	rm -rf $(FAULTS)/check_cells && mkdir -p $(FAULTS)/check_cells
	for fault in off_list slvt_share; do \
	  FAULT_DB=$(LATEST_ODB) FAULT_OUT=$(FAULTS)/check_cells/$$fault.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -threads $(LIGHT_THREADS) tests/faults/cells_$$fault.tcl > $(FAULTS)/check_cells/$$fault.fault.log 2>&1 || exit 1; \
	  ! $(MAKE) --no-print-directory check-cells CELL_CHECK_DB=$(FAULTS)/check_cells/$$fault.odb CHECKS=$(FAULTS)/check_cells/$$fault \
	    > $(FAULTS)/check_cells/$$fault.log 2>&1 || exit 1; \
	done
	grep -q "FAIL cell_list: 1 masters off the list: INVxp67_ASAP7_75t_R" $(FAULTS)/check_cells/off_list.log
	grep -q "PASS slvt_share" $(FAULTS)/check_cells/off_list.log
	grep -q "FAIL slvt_share" $(FAULTS)/check_cells/slvt_share.log
	grep -q "PASS cell_list" $(FAULTS)/check_cells/slvt_share.log
	@echo "fault-check-cells: off-list cell and SLVT share over the limit rejected"

# A claim that the marker queue's second entry never fills, which the cover disproves, must fail
# with a counterexample to that claim
.PHONY: fault-formal
fault-formal:
	$(call formal_sources,$(FAULTS)/formal)
	! $(call formal_run,$(FAULTS)/formal,queue_negative)
	read status rest < $(FAULTS)/formal/queue_negative/status && test "$$status" = FAIL
	grep -q "failed assertion marker_env.queue.second_empty" $(FAULTS)/formal/queue_negative.log
	@echo "fault-formal: a false queue invariant disproved"

# A Liberty view written with the slow corner loaded beside its own must fail the views check at
# its corner, while the abstract still passes. It needs the routed block, so make signoff runs it
# with the own checks, and it is not among the faults that CI runs.
.PHONY: fault-views
fault-views: $(VIEW_FILES) $(OUT)/6_final.gds
	rm -rf $(FAULTS)/views && mkdir -p $(FAULTS)/views/flow $(FAULTS)/views/build/views
	sed -f tests/cases/views_two_corners.sed flow/views.tcl > $(FAULTS)/views/flow/views.tcl
	test "$$(diff flow/views.tcl $(FAULTS)/views/flow/views.tcl | grep -c '^>')" -eq 2
	ln -s $(CURDIR)/flow/common.tcl $(CURDIR)/flow/settings.tcl $(FAULTS)/views/flow/
	ln -s $(abspath $(OUT))/6_final.odb $(FAULTS)/views/build/
	ln -s $(abspath $(VIEWS))/$(DESIGN).lef $(abspath $(VIEWS))/$(DESIGN).v $(FAULTS)/views/build/views/
	VIEW_CORNER=FF $(STAGE_ENV) FLOW_BUILD=$(FAULTS)/views/build $(OPENROAD) -threads $(LIGHT_THREADS) \
	  $(FAULTS)/views/flow/views.tcl > $(FAULTS)/views/two_corners.log 2>&1
	! $(MAKE) --no-print-directory check-views VIEWS_CHECKED=$(FAULTS)/views/build/views VIEW_CHECK_CORNERS=FF \
	  CHECKS=$(FAULTS)/views > $(FAULTS)/views/run.log 2>&1
	grep -q "^check_views: FAIL FF/output_setup" $(FAULTS)/views/run.log
	grep -q "^check_views: PASS gds_pin_shapes" $(FAULTS)/views/run.log
	@echo "fault-views: a Liberty view written with two corners loaded rejected"

# OWN CHECKS
# The databases judged default to the routed one where the flow has built it
CHECKS := $(BUILD)/checks
FINAL_ODB := $(OUT)/6_final.odb
LATEST_ODB := $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(PLACED_ODB))
SCAN_DB := $(LATEST_ODB)
# The chains are stitched after global placement and ordered again after the clock tree, so a
# database from the tree on goes with the later list
PLACED_STAGES := 5_1_global_place.odb 5_2_legal.odb 5_2_detail_place.odb
SCAN_CHAINS := $(OUT)/$(if $(filter $(PLACED_STAGES),$(notdir $(SCAN_DB))),scan_chains.txt,5_3_scan_chains.txt)
CELL_CHECK_DB := $(FINAL_ODB)
CLOCK_DB := $(FINAL_ODB)
CLOCK_SPEF := $(OUT)/6_final.spef
SCAN_LIBS := $(foreach vt,$(CELL_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

.PHONY: xcheck scan-sim check-cells clock-report

# The fault tests of these checks work on copies of the same database
fault-scan-sim fault-check-cells: $(LATEST_ODB)

# No control output may be unknown after a reset, from registers that all start unknown
xcheck:
	rm -rf $(CHECKS)/xcheck && mkdir -p $(CHECKS)/xcheck
	iverilog -g2012 -o $(CHECKS)/xcheck/xcheck.vvp $(RTL_DIR)/*.v $(RTL_DIR)/models/*.v tests/xcheck_tb.v
	vvp -n $(CHECKS)/xcheck/xcheck.vvp 2>&1 | tee $(CHECKS)/xcheck/xcheck.log; test $${PIPESTATUS[0]} -eq 0
	grep -q "^xcheck: PASS" $(CHECKS)/xcheck/xcheck.log

# Shift through every chain of the netlist written from the database. Cells are modelled from
# their Liberty functions, clock gates by the project's model. Verilator compiles the netlist
# without optimization, which saves a minute of build for a shift that runs in under a second.
scan-sim: $(SCAN_DB) $(SCAN_CHAINS)
	rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	@test -n "$(SCAN_LIBS)" || { echo "scan-sim: no Liberty for $(CELL_VT) in $(PLATFORM_DIR)"; false; }
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_GATE_MODEL=rtl/models/ICGx1_ASAP7_75t_R.v SCAN_OUT=$(CHECKS)/scan \
	  $(OPENROAD) -threads $(LIGHT_THREADS) scripts/scan_shift.tcl 2>&1 | tee $(CHECKS)/scan/netlist.log; test $${PIPESTATUS[0]} -eq 0
	yosys -q -l $(CHECKS)/scan/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(CHECKS)/scan/cells.v"
	verilator --binary --timing -j $(LIGHT_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb --Mdir $(CHECKS)/scan/sim -o scan_shift \
	  $(CHECKS)/scan/netlist.v $(CHECKS)/scan/cells.v $(CHECKS)/scan/cell_extras.v rtl/models/fakeram*.v scripts/scan_shift.v \
	  > $(CHECKS)/scan/build.log 2>&1 || { tail -20 $(CHECKS)/scan/build.log; false; }
	$(CHECKS)/scan/sim/scan_shift +lengths=$(CHECKS)/scan/chain_lengths.hex 2>&1 | tee $(CHECKS)/scan/scan_shift.log; test $${PIPESTATUS[0]} -eq 0
	grep -q "^scan_shift: PASS 16 chains" $(CHECKS)/scan/scan_shift.log

# Approved cells and the SLVT share, by instance count
check-cells: $(CELL_CHECK_DB) $(CELLS)/dont_use.txt
	mkdir -p $(CHECKS)
	CELLS_DB=$(CELL_CHECK_DB) CELLS_LIST=$(CELLS) CELLS_VT="$(CELL_VT)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -threads $(LIGHT_THREADS) scripts/check_cells.tcl 2>&1 | tee $(CHECKS)/check_cells.log; test $${PIPESTATUS[0]} -eq 0

# Insertion delay and skew of both trees on the routed wires
clock-report: $(CLOCK_DB)
	mkdir -p $(OUT)/logs
	$(call clock_report,$(CLOCK_DB),$(CLOCK_SPEF),6_final_clock)

# Worst setup and hold at each corner on the paths that end at an SRAM input or start at an SRAM
# output, whose arcs and checks come from the macros' typical-only view
.PHONY: sram-report
sram-report: $(FINAL_ODB)
	mkdir -p $(OUT)/logs
	$(STAGE_ENV) SRAM_DB=$(FINAL_ODB) SRAM_SPEF=$(OUT)/6_final.spef $(OPENROAD) -threads $(LIGHT_THREADS) scripts/sram_paths.tcl 2>&1 | tee $(OUT)/logs/6_final_sram.log; test $${PIPESTATUS[0]} -eq 0
	grep -q "^sram paths: done" $(OUT)/logs/6_final_sram.log

# The abstract against the GDS and the database, then each corner's Liberty against the netlist with
# that corner's SPEF. Every part runs, and any failure fails the check.
VIEWS_CHECKED ?= $(VIEWS)
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEWS_CHECK = $(STAGE_ENV) VIEWS_DIR=$(VIEWS_CHECKED) VIEWS_DESIGN=$(DESIGN) VIEWS_OUT=$(CHECKS)/views

.PHONY: check-views
check-views: $(VIEW_FILES) $(OUT)/6_final.gds $(FINAL_ODB)
	rm -rf $(CHECKS)/views && mkdir -p $(CHECKS)/views
	klayout -zz -r scripts/check_views_gds.py -rd gds=$(OUT)/6_final.gds -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out=$(CHECKS)/views/gds.txt > $(CHECKS)/views/gds.log 2>&1 || { cat $(CHECKS)/views/gds.log; false; }
	failed=0; \
	$(VIEWS_CHECK) VIEWS_ROLE=abstract VIEWS_DB=$(FINAL_ODB) VIEWS_GDS_TABLE=$(CHECKS)/views/gds.txt \
	  $(OPENROAD) -threads $(LIGHT_THREADS) scripts/check_views.tcl 2>&1 | tee $(CHECKS)/views/abstract.log; \
	test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  for role in netlist model; do \
	    $(VIEWS_CHECK) VIEWS_ROLE=$$role VIEW_CORNER=$$corner $(OPENROAD) -threads $(LIGHT_THREADS) scripts/check_views.tcl \
	      2>&1 | tee $(CHECKS)/views/$${role}_$$corner.log; \
	    test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# FUNCTION AND SIGN-OFF
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: bench function model early image ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

model:
	bash model/run_models.sh $(BUILD)/model

early: $(OUT)/5_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/5_1_global_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# FORMAL PROOFS
# The two surviving mutants of the end-marker path change no port (runs/mutants-marker-path.rst).
# The copies of the RTL with the properties or the mutation inside are made by the sed scripts at
# every run, and each must differ from the RTL in exactly the number of lines given here.
FORMAL := $(BUILD)/formal
FORMAL_PROOFS := queue queue_cover queue_miter live_miter
FORMAL_TOOLS := sby yosys yosys-abc yosys-smtbmc yices-smt2

# $(call formal_copy,SCRIPT,MODULE,COPY,LINES)
define formal_copy
	sed -f tests/formal/$(1).sed rtl/$(2).v > $(3)
	test "$$(diff rtl/$(2).v $(3) | grep -c '^>')" -eq $(4)
endef

# $(call formal_sources,FOLDER)
define formal_sources
	@for tool in $(FORMAL_TOOLS); do command -v $$tool > /dev/null || { echo "formal: $$tool not found"; exit 1; }; done
	rm -rf $(1) && mkdir -p $(1)/src
	$(call formal_copy,queue_properties,pss_egress_marker,$(1)/src/pss_egress_marker.v,1)
	$(call formal_copy,queue_mutant,pss_egress_marker,$(1)/src/pss_egress_marker_mutant.v,2)
	$(call formal_copy,live_mutant,pss_marker,$(1)/src/pss_marker_mutant.v,2)
	$(call formal_copy,live_mutant,pss_marker_stage,$(1)/src/pss_marker_stage_mutant.v,2)
endef

# $(call formal_run,FOLDER,PROOF) leaves the verdict as the first word of FOLDER/PROOF/status. Each
# proof has its own time-out, and the outer one catches a hung tool.
define formal_run
FORMAL_SRC=$(abspath $(1))/src TMPDIR=/tmp timeout 900 sby -f -d $(1)/$(2) tests/formal/$(2).sby > $(1)/$(2).log 2>&1
endef

# Every proof must end PASS, and the cover must reach both of its targets
.PHONY: formal
formal:
	$(call formal_sources,$(FORMAL))
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  start=$$SECONDS; \
	  $(call formal_run,$(FORMAL),$$proof); \
	  code=$$?; \
	  read status rest < $(FORMAL)/$$proof/status || status=ERROR; \
	  echo "formal: $$status $$proof, $$((SECONDS - start)) s"; \
	  test "$$status" = PASS -a $$code -eq 0 || failed=1; \
	done; \
	test $$failed -eq 0
	grep -q "reached cover statement marker_env.queue.two_queued" $(FORMAL)/queue_cover.log
	grep -q "reached cover statement marker_env.queue.push_behind_one" $(FORMAL)/queue_cover.log
	@echo "formal: $(words $(FORMAL_PROOFS)) of $(words $(FORMAL_PROOFS)) proofs passed"

# Static IR feed points of the bump plan, from the M9 straps of the power grid
.PHONY: bumps
bumps: $(OUT)/3_pdn.odb
	BUMP_DB=$(OUT)/3_pdn.odb BUMP_OUT=signoff/$(DESIGN).bumps.toml $(OPENROAD) scripts/bump_plan.tcl

# Every check of the command on the routed block, in both modes at every corner, then the project's own.
# The run records its main figures in runs/signoff.csv.
# A second make runs the command and the checks with -k, so that every check still runs when the
# command or another check fails, and make fails at the end. It reads this file again once the
# routed database exists, so the scan simulation judges that database and not the placed one.
OWN_CHECKS := xcheck scan-sim check-cells clock-report sram-report check-views fault-views

.PHONY: signoff full-signoff
signoff: $(OUT)/6_final.gds bumps views
	$(MAKE) --no-print-directory -k full-signoff $(OWN_CHECKS)

# The command alone, on the block as built
full-signoff:
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full

# Layout picture for the README, from the latest database
image: $(LATEST_ODB)
	IMAGE_DB=$(LATEST_ODB) IMAGE_PNG=$(OUT)/layout.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl
	convert $(OUT)/layout.png -resize 500x500 runs/layout.png

# The clock tree over the floorplan, from the tree stage's database
.PHONY: clock-image
clock-image: $(OUT)/5_3_cts.odb
	IMAGE_DB=$(OUT)/5_3_cts.odb IMAGE_PNG=$(OUT)/clock_tree.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/clock_image.tcl
	convert $(OUT)/clock_tree.png -resize 900x runs/clock-tree.png

# CONTINUOUS INTEGRATION
# The flow runs through global placement, and every stage stops on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an unconnected supply. Keep-outs are judged only once cells are legalized,
# so the floorplan check, the scan simulation and the fault tests read the global placement legalized
# without timing repair.
CI_PLACED := $(OUT)/5_2_legal.odb

$(CI_PLACED): $(OUT)/5_1_global_place.odb flow/legalize.tcl
	$(call run_stage,flow/legalize.tcl,5_2_legal,$(LIGHT_THREADS))

# The function checks, the reset run and the proofs need no layout, so they run beside the flow
ci:
	$(MAKE) --no-print-directory -j3 function $(OUT)/5_1_global_place.odb xcheck formal SIGNOFF_CORES=6 THREADS=8
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan scan-sim faults PLACED_ODB=$(CI_PLACED) LATEST_ODB=$(CI_PLACED)
	@echo "ci: function checks with coverage, proofs of the surviving mutants, flow through global placement, early sign-off, floorplan check, reset and scan simulations and fault tests passed"
