# ----------------------------------------------------------------------------
# flow.mk  Make rules from RTL to the placed database
# ----------------------------------------------------------------------------

DESIGN           := chilkat_rtr
BUILD_DIR        ?= build/$(DESIGN)
RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
FLOW_HOME        ?= /opt/orfs/flow
THREADS          ?= 8
VT_LIST          ?= L R
CLOCK_PERIOD_PS  ?= 941
LOCAL_FIFO_DEPTH ?=
CORE_UTILIZATION ?= 0.48
CORE_ASPECT      ?= 1.4
PLACE_DENSITY    ?= 0.62

FLOW_DIR    := $(abspath flow)
SCRIPTS_DIR := $(abspath scripts)
SDC_FILES   := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_DEPS  := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/queries.tcl $(BUILD_DIR)/dont_use.txt

export FLOW_HOME BUILD_DIR THREADS VT_LIST CLOCK_PERIOD_PS LOCAL_FIFO_DEPTH
export CORE_UTILIZATION CORE_ASPECT PLACE_DENSITY FLOW_DIR SCRIPTS_DIR RTL_FILES

.PHONY: synth floorplan grid place ci-place check-floorplan check-netlist check-cases clean-flow
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD_DIR)/%.settings

synth:           $(BUILD_DIR)/1_synth.v
floorplan:       $(BUILD_DIR)/2_1_floorplan.odb
grid:            $(BUILD_DIR)/2_2_grid.odb
place:           $(BUILD_DIR)/3_place.odb

# ---------------------------------------------------------------- settings
# A stage reruns when a setting that it reads changes, not on every call.
SYNTH_SETTINGS     := vt=$(VT_LIST) period=$(CLOCK_PERIOD_PS) depth=$(LOCAL_FIFO_DEPTH)
FLOORPLAN_SETTINGS := utilization=$(CORE_UTILIZATION) aspect=$(CORE_ASPECT)
PLACE_SETTINGS     := density=$(PLACE_DENSITY)

$(BUILD_DIR)/%.settings: FORCE
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "$($(shell echo $* | tr a-z A-Z)_SETTINGS)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# ---------------------------------------------------------------- don't use
$(BUILD_DIR)/dont_use.txt: $(SCRIPTS_DIR)/dont_use.py
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	python3 $< --out $@

# ---------------------------------------------------------------- synthesis
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(BUILD_DIR)/dont_use.txt $(BUILD_DIR)/synth.settings
	yosys -q -l $(BUILD_DIR)/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl
	python3 $(SCRIPTS_DIR)/check_dont_use.py $@ --list $(BUILD_DIR)/dont_use.txt > $(BUILD_DIR)/reports/1_dont_use.txt
	python3 $(SCRIPTS_DIR)/slvt_share.py $@ | tee $(BUILD_DIR)/reports/1_slvt_share.txt

# ---------------------------------------------------------------- floorplan
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(SDC_FILES) $(STAGE_DEPS) $(BUILD_DIR)/floorplan.settings
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(BUILD_DIR)/2_2_grid.odb: $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_DIR)/grid.tcl $(STAGE_DEPS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_2_grid.log $(FLOW_DIR)/grid.tcl

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/2_2_grid.odb $(FLOW_DIR)/scan_swap.tcl $(STAGE_DEPS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_3_scan.log $(FLOW_DIR)/scan_swap.tcl

# ---------------------------------------------------------------- placement
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_3_scan.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(SDC_FILES) $(STAGE_DEPS) $(BUILD_DIR)/place.settings
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_1_global.log $(FLOW_DIR)/global_place.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global.odb $(FLOW_DIR)/detail_place.tcl $(SDC_FILES) $(STAGE_DEPS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_place.log $(FLOW_DIR)/detail_place.tcl

# ---------------------------------------------------------------- checks
check-netlist: $(BUILD_DIR)/1_synth.v
	python3 $(SCRIPTS_DIR)/check_dont_use.py $< --list $(BUILD_DIR)/dont_use.txt
	python3 $(SCRIPTS_DIR)/slvt_share.py $<

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log $(SCRIPTS_DIR)/check_floorplan.tcl

ci-place: $(BUILD_DIR)/3_1_global.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/ci_place.log $(FLOW_DIR)/ci_checks.tcl

# Each check must fail on its own bad input, or it proves nothing.
check-cases: $(BUILD_DIR)/dont_use.txt $(BUILD_DIR)/3_place.odb
	! python3 $(SCRIPTS_DIR)/check_dont_use.py tests/cases/dont_use_banned_cell.v --list $(BUILD_DIR)/dont_use.txt
	! python3 $(SCRIPTS_DIR)/slvt_share.py tests/cases/slvt_over_cap.v
	$(OPENROAD) tests/cases/floorplan_faults.tcl
	! CHECK_DB=$(BUILD_DIR)/3_place_faults.odb $(OPENROAD) $(SCRIPTS_DIR)/check_floorplan.tcl
	@echo "check-cases: every check failed on its bad input"

clean-flow:
	rm -rf $(BUILD_DIR)
