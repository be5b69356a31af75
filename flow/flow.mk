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
ROUTE_THREADS    ?= 14
ROUTE_END_ITER   ?=

FLOW_DIR    := $(abspath flow)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SCRIPTS_DIR := $(abspath scripts)
SDC_FILES   := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)

export FLOW_HOME BUILD_DIR THREADS VT_LIST CLOCK_PERIOD_PS LOCAL_FIFO_DEPTH
export CORE_UTILIZATION CORE_ASPECT PLACE_DENSITY FLOW_DIR SCRIPTS_DIR RTL_FILES ROUTE_END_ITER

.PHONY: synth floorplan grid place cts grt route eco final gds ci-place check-floorplan check-netlist check-cases
.PHONY: check-reset-tree check-spares clean-flow
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD_DIR)/%.inputs

synth:           $(BUILD_DIR)/1_synth.v
floorplan:       $(BUILD_DIR)/2_1_floorplan.odb
grid:            $(BUILD_DIR)/2_2_grid.odb
place:           $(BUILD_DIR)/3_place.odb
cts:             $(BUILD_DIR)/4_cts.odb
grt:             $(BUILD_DIR)/5_1_grt.odb
route:           $(BUILD_DIR)/5_2_route.odb
eco:             $(BUILD_DIR)/5_4_eco.odb
final:           $(BUILD_DIR)/6_final.odb
gds:             $(BUILD_DIR)/6_final.gds

# ---------------------------------------------------------------- stage inputs
# A stage reruns when the content of a file that it reads or one of its
# settings changes. Its .inputs file holds both and is rewritten only then, so
# the new file dates of a fresh checkout rerun nothing.
STAGE_TCL          := flow/setup.tcl flow/queries.tcl
DONT_USE_INPUTS    := scripts/dont_use.py
SYNTH_INPUTS       := $(RTL_FILES) flow/synth.tcl flow/abc.script
SYNTH_SETTINGS     := vt=$(VT_LIST) period=$(CLOCK_PERIOD_PS) depth=$(LOCAL_FIFO_DEPTH)
FLOORPLAN_INPUTS   := $(STAGE_TCL) flow/floorplan.tcl $(SDC_FILES)
FLOORPLAN_SETTINGS := utilization=$(CORE_UTILIZATION) aspect=$(CORE_ASPECT)
GRID_INPUTS        := $(STAGE_TCL) flow/grid.tcl
SCAN_INPUTS        := $(STAGE_TCL) flow/scan_swap.tcl
SPARES_INPUTS      := $(STAGE_TCL) flow/spares.tcl
SPARES_SETTINGS    := density=$(PLACE_DENSITY)
GLOBAL_INPUTS      := $(STAGE_TCL) flow/global_place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl $(SDC_FILES)
GLOBAL_SETTINGS    := density=$(PLACE_DENSITY)
PLACE_INPUTS       := $(STAGE_TCL) flow/detail_place.tcl $(SDC_FILES)
TREE_INPUTS        := $(STAGE_TCL) flow/clock_tree.tcl $(SDC_FILES)
CTS_INPUTS         := $(STAGE_TCL) flow/reports.tcl flow/clock_repair.tcl flow/shift_hold.tcl $(SDC_FILES)
GRT_INPUTS         := $(STAGE_TCL) flow/reports.tcl flow/global_route.tcl flow/shift_hold.tcl $(SDC_FILES)
ROUTE_INPUTS       := $(STAGE_TCL) flow/detail_route.tcl
ROUTE_SETTINGS     := threads=$(ROUTE_THREADS) end_iter=$(ROUTE_END_ITER)
EXTRACT_INPUTS     := $(STAGE_TCL) flow/extract.tcl
ECO_INPUTS         := $(STAGE_TCL) flow/reports.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_rounds.tcl flow/eco_check.tcl $(SDC_FILES)
ECO_SETTINGS       := threads=$(ROUTE_THREADS) end_iter=$(ROUTE_END_ITER)
FINISH_INPUTS      := $(STAGE_TCL) flow/reports.tcl flow/finish.tcl flow/vt_swap.tcl flow/vt_rules.tcl \
                      flow/clock_slew_swap.tcl flow/setup_swap.tcl $(SDC_FILES)
FINISH_SETTINGS    = source=$(FINISH_SOURCE)
GDS_INPUTS         := $(PLATFORM_DIR)/KLayout/asap7.lyt flow/split_routes.py flow/gds_dates.py

$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ echo "$($(shell echo $* | tr a-z A-Z)_SETTINGS)"; sha1sum $($(shell echo $* | tr a-z A-Z)_INPUTS); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# ---------------------------------------------------------------- don't use
$(BUILD_DIR)/dont_use.txt: $(BUILD_DIR)/dont_use.inputs
	python3 $(SCRIPTS_DIR)/dont_use.py --out $@

# ---------------------------------------------------------------- synthesis
# SLVT share of a netlist, printed and kept as a report. The Makefile's
# pipefail gives the recipe the script's status.
slvt_share = python3 $(SCRIPTS_DIR)/slvt_share.py $(1) | tee $(2)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.inputs $(BUILD_DIR)/dont_use.txt
	yosys -q -l $(BUILD_DIR)/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl
	python3 $(SCRIPTS_DIR)/check_dont_use.py $@ --list $(BUILD_DIR)/dont_use.txt > $(BUILD_DIR)/reports/1_dont_use.txt
	$(call slvt_share,$@,$(BUILD_DIR)/reports/1_slvt_share.txt)

# ---------------------------------------------------------------- floorplan
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/floorplan.inputs $(BUILD_DIR)/dont_use.txt
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(BUILD_DIR)/2_2_grid.odb: $(BUILD_DIR)/2_1_floorplan.odb $(BUILD_DIR)/grid.inputs
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_2_grid.log $(FLOW_DIR)/grid.tcl

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/2_2_grid.odb $(BUILD_DIR)/scan.inputs
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_3_scan.log $(FLOW_DIR)/scan_swap.tcl

# ---------------------------------------------------------------- spare cells
# The stage also writes spares.txt, the list that check_spares.tcl holds every
# later database to.
$(BUILD_DIR)/2_4_spares.odb: $(BUILD_DIR)/2_3_scan.odb $(BUILD_DIR)/spares.inputs
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_4_spares.log $(FLOW_DIR)/spares.tcl

# ---------------------------------------------------------------- placement
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_4_spares.odb $(BUILD_DIR)/global.inputs
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_1_global.log $(FLOW_DIR)/global_place.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global.odb $(BUILD_DIR)/place.inputs
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_place.log $(FLOW_DIR)/detail_place.tcl

# ---------------------------------------------------------------- clock tree
# From here on both corners are loaded: setup is repaired at SS and hold at FF.
$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/tree.inputs
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/logs/4_1_tree.log $(FLOW_DIR)/clock_tree.tcl

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_tree.odb $(BUILD_DIR)/cts.inputs
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/logs/4_cts.log $(FLOW_DIR)/clock_repair.tcl

# ---------------------------------------------------------------- routing
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/grt.inputs
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt.log $(FLOW_DIR)/global_route.tcl

# The detailed router is the longest step and scales well, so it gets more
# threads than the rest of the flow. It runs to its own limit of repair passes
# in one go, since it cannot resume from a database. ROUTE_END_ITER stops it
# early, for trials only.
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/route.inputs
	THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(BUILD_DIR)/logs/5_2_route.log $(FLOW_DIR)/detail_route.tcl

# ---------------------------------------------------------------- eco
# Timing and slew repair on the extracted routed block. Only the nets that
# the repair changed are rerouted, in a second session in which every other
# net is fixed metal, and their wires are copied back. Every other wire is
# kept as it is.
$(BUILD_DIR)/5_2_route.spef: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/extract.inputs
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_2_extract.log $(FLOW_DIR)/extract.tcl

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_route.spef $(BUILD_DIR)/eco.inputs
	ECO_SOURCE=5_2_route ECO_STAGE=5_3_eco CORNERS="slow fast" THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(BUILD_DIR)/logs/5_3_eco.log $(FLOW_DIR)/eco.tcl

# The second pass times the first one's result on a new extraction, since the
# first pass timed its rerouted nets on estimates.
$(BUILD_DIR)/5_3_eco.spef: $(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/extract.inputs
	EXTRACT_SOURCE=5_3_eco $(OPENROAD) -log $(BUILD_DIR)/logs/5_3_extract.log $(FLOW_DIR)/extract.tcl

$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_3_eco.spef $(BUILD_DIR)/eco.inputs
	ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco CORNERS="slow fast" THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(BUILD_DIR)/logs/5_4_eco.log $(FLOW_DIR)/eco.tcl

# ---------------------------------------------------------------- finish
# ECO = 0 finishes the routed database as it is, for trials.
ECO           ?= 1
FINISH_SOURCE := $(if $(filter 1,$(ECO)),5_4_eco,5_2_route)
export FINISH_SOURCE

# Pins that still miss the slew limit once the block is extracted get a faster
# threshold on their driver, which leaves the wiring as it is. Register clock
# pins are judged at the typical corner, where sign-off's clock slew limit
# applies. Hold buffers on paths within sign-off's spread of the setup limit
# then take the faster threshold where hold allows.
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/$(FINISH_SOURCE).odb $(BUILD_DIR)/finish.inputs
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/logs/6_final.log $(FLOW_DIR)/finish.tcl
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/logs/6_final_vt_swap.log $(FLOW_DIR)/vt_swap.tcl
	CORNERS=typical $(OPENROAD) -log $(BUILD_DIR)/logs/6_final_clock_swap.log $(FLOW_DIR)/clock_slew_swap.tcl
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/logs/6_final_setup_swap.log $(FLOW_DIR)/setup_swap.tcl

# The DEF is streamed next to the layer table, whose LEF paths count from the
# DEF's folder. The macros have no layout in the kit, so their cells stay empty.
# KLayout reads a copy with one path per wire segment, because it joins a
# short end segment to the segment before it and loses that segment's end
# extension. A joined path in its log fails the stream. The stream's time
# stamps are cleared at the end, so that it depends on the database alone.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_LIST) SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,$(VT_LIST) SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR)
	set -o pipefail; python3 $(FLOW_DIR)/split_routes.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final_split.def \
	  --lef $(GDS_LEFS) | tee $(BUILD_DIR)/logs/6_gds.log
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/6_final_split.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(BUILD_DIR)/logs/6_gds.log
	! grep 'Joining path' $(BUILD_DIR)/logs/6_gds.log
	python3 $(FLOW_DIR)/gds_dates.py $@ | tee -a $(BUILD_DIR)/logs/6_gds.log

# ---------------------------------------------------------------- checks
check-netlist: $(BUILD_DIR)/1_synth.v
	python3 $(SCRIPTS_DIR)/check_dont_use.py $< --list $(BUILD_DIR)/dont_use.txt
	python3 $(SCRIPTS_DIR)/slvt_share.py $<

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log $(SCRIPTS_DIR)/check_floorplan.tcl

check-reset-tree: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_reset_tree.log $(SCRIPTS_DIR)/check_reset_tree.tcl

check-spares: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_spares.log $(SCRIPTS_DIR)/check_spares.tcl

ci-place: $(BUILD_DIR)/3_1_global.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/ci_place.log $(FLOW_DIR)/ci_checks.tcl

# Each check must fail on its own bad input, or it proves nothing.
check-cases: $(BUILD_DIR)/dont_use.txt $(BUILD_DIR)/3_place.odb
	! python3 $(SCRIPTS_DIR)/check_dont_use.py tests/cases/dont_use_banned_cell.v --list $(BUILD_DIR)/dont_use.txt
	! python3 $(SCRIPTS_DIR)/slvt_share.py tests/cases/slvt_over_cap.v
	! $(call slvt_share,tests/cases/slvt_over_cap.v,$(BUILD_DIR)/reports/slvt_over_cap.txt)
	$(OPENROAD) tests/cases/floorplan_faults.tcl
	! CHECK_DB=$(BUILD_DIR)/3_place_faults.odb $(OPENROAD) $(SCRIPTS_DIR)/check_floorplan.tcl
	$(MAKE) -C scripts/scan_shift fault-si NETLIST=$(abspath $(BUILD_DIR)/3_place.v)
	$(OPENROAD) tests/cases/reset_tree_faults.tcl
	! CHECK_DB=$(BUILD_DIR)/3_place_reset_fault.odb $(OPENROAD) $(SCRIPTS_DIR)/check_reset_tree.tcl
	$(OPENROAD) tests/cases/spare_faults.tcl
	! CHECK_DB=$(BUILD_DIR)/3_place_spare_faults.odb $(OPENROAD) $(SCRIPTS_DIR)/check_spares.tcl
	@echo "check-cases: every check failed on its bad input"

clean-flow:
	rm -rf $(BUILD_DIR)
