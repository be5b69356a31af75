# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of chilkat_rtr
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/chilkat_rtr.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 4

include flow/flow.mk

.PHONY: all help lint bench model model-check fourstate picture picture-final ci ci-front ci-flow
.PHONY: signoff signoff-run signoff-scripts check-netlists check-final clock-report scan-shift views views-copy
.PHONY: stage-hashes reset-gate-report

all: place

help:
	@echo "make ci         the checks of every landing (the README's test command)"
	@echo "make bench      sign-off's lock, design, bench, coverage and mutants groups on the RTL"
	@echo "make place      synthesis, floorplan, grid, scan and placement"
	@echo "make picture    the layout picture of the placed block"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make signoff    every stage to GDS, the sign-off command and the project's own checks"
	@echo "make views      the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) and their checks"

# ---------------------------------------------------------------- front end
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module chilkat_rtr \
	  rtl/ckr_pkg.sv $(filter-out rtl/ckr_pkg.sv,$(RTL_FILES)) tb/models/*.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(JOBS)

model:
	$(MAKE) -C model model

model-check:
	$(MAKE) -C model check

fourstate:
	$(MAKE) -C scripts/fourstate run

# ---------------------------------------------------------------- layout picture
picture: $(BUILD_DIR)/3_place.odb
	LAYOUT_DB=$< LAYOUT_TSV=$(BUILD_DIR)/reports/3_place_boxes.tsv $(OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_image.py $(BUILD_DIR)/reports/3_place_boxes.tsv $(BUILD_DIR)/reports/3_place.png

picture-final: $(BUILD_DIR)/6_final.odb
	LAYOUT_DB=$< LAYOUT_TSV=$(BUILD_DIR)/reports/6_final_boxes.tsv $(OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_image.py $(BUILD_DIR)/reports/6_final_boxes.tsv $(BUILD_DIR)/reports/6_final.png

# ---------------------------------------------------------------- continuous integration
# The front end and the flow run side by side: the flow takes 8 threads and
# sign-off's simulations JOBS cores.
ci-front: bench model-check fourstate bench-eco1 fourstate-eco1

ci-flow: ci-place check-netlist check-floorplan check-reset-tree check-spares check-cases
	$(SIGNOFF) --early $(BUILD_DIR)/3_1_global.odb --out build/signoff/early -j $(JOBS)

ci:
	$(MAKE) -k -j 2 ci-front ci-flow

# ---------------------------------------------------------------- sign-off
# The whole run from a clean checkout: every stage to GDS, the hand-off
# views, the sign-off command in both modes at both corners and the
# project's own checks, for release 1.2 and then for engineering change 1.
# The views come first, so that sign-off compares the committed ones with
# views of the same database. Each part runs even when another fails, and
# any failure fails the target.
signoff:
	$(MAKE) -k views signoff-run signoff-scripts eco1-signoff

# SIGNOFF_FLAGS takes --record or --release.
signoff-run: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) --out build/signoff/full -j $(JOBS) $(SIGNOFF_FLAGS)

signoff-scripts: check-netlists check-final clock-report scan-shift fourstate

# Don't-use cells in every netlist from synthesis to the final one, and the
# SLVT share of the final netlist.
NETLISTS := 1_synth.v 3_place.v 4_cts.v 5_1_grt.v 5_2_route.v $(if $(filter 1,$(ECO)),5_3_eco.v) 6_final.v
check-netlists: $(BUILD_DIR)/6_final.odb
	for netlist in $(NETLISTS); do \
	  python3 $(SCRIPTS_DIR)/check_dont_use.py $(BUILD_DIR)/$$netlist --list $(BUILD_DIR)/dont_use.txt || exit 1; \
	done
	python3 $(SCRIPTS_DIR)/slvt_share.py $(BUILD_DIR)/6_final.v | tee $(BUILD_DIR)/reports/6_slvt_share.txt

# Outline, utilization, pins, macros, chains and spare cells of the routed
# block.
check-final: $(BUILD_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD_DIR)/logs/check_final.log $(SCRIPTS_DIR)/check_floorplan.tcl
	CHECK_DB=$< $(OPENROAD) -log $(BUILD_DIR)/logs/check_final_spares.log $(SCRIPTS_DIR)/check_spares.tcl

# Every chain of a gate-level netlist traced and shifted (NETLIST to pick one)
scan-shift:
	$(MAKE) -C scripts/scan_shift run NETLIST=$(abspath $(or $(NETLIST),$(BUILD_DIR)/6_final.v))

clock-report: $(BUILD_DIR)/6_final.odb
	CLOCK_DB=$< CLOCK_SPEF=$(BUILD_DIR)/6_final.spef CLOCK_REPORT=$(BUILD_DIR)/reports/6_clock.txt \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/clock_report.log $(SCRIPTS_DIR)/clock_report.tcl
	cat $(BUILD_DIR)/reports/6_clock.txt

# The core reset's last stage, its fanout tree to the gated outputs and the
# worst path through it
reset-gate-report: $(BUILD_DIR)/6_final.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/reset_gate_report.log $(SCRIPTS_DIR)/reset_gate_report.tcl

# Checksums of every stage's output and of the views, to compare two builds
# of one commit stage by stage.
STAGE_FILES := 1_synth.v 2_1_floorplan.odb 2_2_grid.odb 2_3_scan.odb 2_4_spares.odb 3_1_global.odb \
               3_place.odb 4_1_tree.odb 4_cts.odb 5_1_grt.odb 5_1_grt.guide 5_2_route.odb 5_2_route.spef \
               5_3_eco.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
stage-hashes:
	cd $(BUILD_DIR) && for file in $(STAGE_FILES) $(patsubst $(BUILD_DIR)/%,%,$(wildcard $(HANDOFF)/*)); do \
	  if [ -f $$file ]; then sha1sum $$file; else echo "missing $$file"; fi; \
	done | tee reports/stage_hashes.txt

# ---------------------------------------------------------------- hand-off views
# One session per corner. The slow one also writes the abstract, netlist and
# copies that the abstract check and the don't-use check read. Each corner has
# a late model for setup and an early one for hold.
VIEW_CORNERS := slow typical fast
HANDOFF      := $(BUILD_DIR)/handoff
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(foreach side,late early,$(HANDOFF)/$(DESIGN)_$(corner)_$(side).lib))
CONTEXT_DIR  := $(BUILD_DIR)/reports/context

# The abstract and the models are committed under views/, and sign-off's
# rebuilt check holds them equal to the ones just built.
views-copy:
	mkdir -p views
	cp $(HANDOFF)/$(DESIGN).lef $(VIEW_MODELS) views/

views: $(BUILD_DIR)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(CONTEXT_DIR)/netlist_$(corner).txt)
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner SLEWS=$(CONTEXT_DIR)/slews_$$corner.txt $(OPENROAD) -log $(BUILD_DIR)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(OPENROAD) -log $(BUILD_DIR)/logs/lef_check.log scripts/views/lef_check.tcl
	cp scripts/check_dont_use.py scripts/cell_census.py $(HANDOFF)/
	cp $(BUILD_DIR)/spares.txt $(HANDOFF)/$(DESIGN)_spares.txt
	python3 $(HANDOFF)/check_dont_use.py $(HANDOFF)/$(DESIGN).v --list $(HANDOFF)/$(DESIGN)_dont_use.txt
	$(MAKE) views-context

# ---------------------------------------------------------------- models in context
# The block in a parent with the chip's constraints, once with the final
# netlist and SPEF and once with the models, port by port at every corner.
# CONTEXT_LATE and CONTEXT_EARLY name the models, with CORNER for the corner;
# MODEL_DERATE=chip times models that take the chip's derates (run 12's).
STA           := sta -no_init -no_splash -exit -threads $(THREADS)
CONTEXT_LATE  ?= $(HANDOFF)/$(DESIGN)_CORNER_late.lib
CONTEXT_EARLY ?= $(HANDOFF)/$(DESIGN)_CORNER_early.lib
MODEL_DERATE  ?= own

.PHONY: views-context
views-context: $(foreach corner,$(VIEW_CORNERS),$(CONTEXT_DIR)/netlist_$(corner).txt)
	for corner in $(VIEW_CORNERS); do \
	  SCRIPTS_DIR=$(SCRIPTS_DIR) PARENT_NETLIST=$(CONTEXT_DIR)/parent.v CORNER=$$corner \
	  PARENT_FAR=$(CONTEXT_DIR)/netlist_$$corner.txt PARENT_VIEW=model MODEL_DERATE=$(MODEL_DERATE) \
	  PARENT_LATE=$$(echo $(CONTEXT_LATE) | sed s/CORNER/$$corner/) \
	  PARENT_EARLY=$$(echo $(CONTEXT_EARLY) | sed s/CORNER/$$corner/) \
	  PARENT_SLACKS=$(CONTEXT_DIR)/model_$$corner.txt \
	  $(STA) scripts/views/in_context.tcl > $(BUILD_DIR)/logs/context_model_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/views/context_compare.py \
	  $(foreach corner,$(VIEW_CORNERS),$(corner):$(CONTEXT_DIR)/netlist_$(corner).txt:$(CONTEXT_DIR)/model_$(corner).txt) \
	  | tee $(BUILD_DIR)/reports/views_context.txt; exit $${PIPESTATUS[0]}

$(CONTEXT_DIR)/parent.v: $(BUILD_DIR)/6_final.v scripts/views/parent_top.py
	mkdir -p $(CONTEXT_DIR)
	python3 scripts/views/parent_top.py $< $@

# The netlist's side depends only on the final block, so it is kept between
# runs on the same database. It also gives the slews at the block's inputs
# that views.tcl writes the models with.
$(CONTEXT_DIR)/netlist_%.txt: $(CONTEXT_DIR)/parent.v $(BUILD_DIR)/6_final.spef \
                              scripts/views/in_context.tcl scripts/views/parent.sdc
	SCRIPTS_DIR=$(SCRIPTS_DIR) CORNER=$* PARENT_VIEW=netlist BLOCK_NETLIST=$(BUILD_DIR)/6_final.v \
	  BLOCK_SPEF=$(BUILD_DIR)/6_final.spef PARENT_SLEWS=$(CONTEXT_DIR)/slews_$*.txt PARENT_SLACKS=$@.part \
	  $(STA) scripts/views/in_context.tcl > $(BUILD_DIR)/logs/context_netlist_$*.log 2>&1
	mv $@.part $@

# ---------------------------------------------------------------- engineering change 1
# The frozen RTL and bench stay as they are. The change's RTL and bench
# patches are applied to copies, which its sign-off configuration reads. The
# change itself is made on the release 1.2 final database that the rules
# above rebuild, by rewiring spare cells. A stage reruns when the content of
# its inputs changes, as in the release flow.
ECO1_DIR    := build/chilkat_rtr_eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_CONFIG := signoff/chilkat_rtr_eco1.toml
ECO1_PLAN   := eco/eco1/patch.tcl
ECO1_RTL    := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_ENV    := BUILD_DIR=$(ECO1_DIR) ECO1_START=$(BUILD_DIR)/6_final.odb ECO1_PLAN=$(ECO1_PLAN) \
               ECO1_SPARES=$(BUILD_DIR)/spares.txt

ECO1_SYNTH_INPUTS := $(ECO1_RTL) flow/synth.tcl flow/abc.script
ECO1_SYNTH_SETTINGS = $(SYNTH_SETTINGS)
ECO1_INPUTS       := $(STAGE_TCL) flow/reports.tcl flow/eco1.tcl flow/eco1_ndr.tcl flow/eco_rounds.tcl flow/eco1_route.tcl \
                     flow/eco_check.tcl $(ECO1_PLAN) $(SDC_FILES)
ECO1_SETTINGS      = threads=$(ROUTE_THREADS)
ECO1_FINAL_INPUTS := $(STAGE_TCL) flow/reports.tcl flow/eco1_final.tcl $(SDC_FILES)
ECO1_GDS_INPUTS   := $(GDS_INPUTS)

.PHONY: eco1-src eco1-synth eco1-plan eco1 eco1-final eco1-gds bench-eco1 fourstate-eco1

eco1-src:   $(ECO1_SRC)/patched
eco1-synth: $(ECO1_DIR)/1_synth.v
eco1:       $(ECO1_DIR)/5_eco1.odb
eco1-final: $(ECO1_DIR)/6_final.odb
eco1-gds:   $(ECO1_DIR)/6_final.gds

$(ECO1_SRC)/patched: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) eco/eco1/rtl.patch eco/eco1/tb.patch
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < eco/eco1/rtl.patch
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < eco/eco1/tb.patch
	touch $@

# Sign-off's lock, design, bench, coverage and mutants groups and the
# four-state run on the patched RTL and bench
bench-eco1: $(ECO1_SRC)/patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_eco1 -j $(JOBS)

fourstate-eco1: $(ECO1_SRC)/patched
	$(MAKE) -C scripts/fourstate run BUILD=$(abspath $(ECO1_DIR)/fourstate) \
	  RTL="$(abspath $(ECO1_SRC)/rtl/ckr_pkg.sv) $(abspath $(filter-out $(ECO1_SRC)/rtl/ckr_pkg.sv,$(ECO1_RTL)))"

$(ECO1_DIR)/%.inputs: FORCE | $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@{ echo "$($(shell echo $* | tr a-z A-Z)_SETTINGS)"; sha1sum $($(shell echo $* | tr a-z A-Z)_INPUTS); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO1_DIR)/dont_use.txt: $(BUILD_DIR)/dont_use.txt
	mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	cmp -s $< $@ || cp $< $@

# The patched RTL synthesised as the release flow does, for the equivalence
# check of the change's netlist
$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/eco1_synth.inputs $(ECO1_DIR)/dont_use.txt
	BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" yosys -q -l $(ECO1_DIR)/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl
	python3 $(SCRIPTS_DIR)/check_dont_use.py $@ --list $(ECO1_DIR)/dont_use.txt > $(ECO1_DIR)/reports/1_dont_use.txt

# The plan is committed. It is made again only by hand, from the release 1.2
# final database, and the stage checks that it still fits that database.
eco1-plan: $(BUILD_DIR)/6_final.odb
	python3 eco/eco1/plan.py $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.def $(BUILD_DIR)/spares.txt --out $(ECO1_PLAN)

$(ECO1_DIR)/5_eco1.odb: $(BUILD_DIR)/6_final.odb $(ECO1_DIR)/eco1.inputs $(ECO1_DIR)/dont_use.txt
	$(ECO1_ENV) CORNERS="slow fast" THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(ECO1_DIR)/logs/5_eco1.log $(FLOW_DIR)/eco1.tcl

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/5_eco1.odb $(ECO1_DIR)/eco1_final.inputs
	$(ECO1_ENV) CORNERS="slow fast" $(OPENROAD) -log $(ECO1_DIR)/logs/6_final.log $(FLOW_DIR)/eco1_final.tcl

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/eco1_gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO1_DIR)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(ECO1_DIR)
	set -o pipefail; python3 $(FLOW_DIR)/split_routes.py $(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final_split.def \
	  --lef $(GDS_LEFS) | tee $(ECO1_DIR)/logs/6_gds.log
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO1_DIR)/6_final_split.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO1_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(ECO1_DIR)/logs/6_gds.log
	! grep 'Joining path' $(ECO1_DIR)/logs/6_gds.log
	python3 $(FLOW_DIR)/gds_dates.py $@ | tee -a $(ECO1_DIR)/logs/6_gds.log

# ---------------------------------------------------------------- engineering change 1, views and sign-off
# The views of the change are built by the release rules, in the change's
# folder, with its final database and GDS taken as they are.
ECO1_SUB := $(MAKE) BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/6_final.odb -o $(ECO1_DIR)/6_final.gds

.PHONY: eco1-views eco1-views-copy eco1-signoff eco1-signoff-run eco1-signoff-scripts eco1-release
.PHONY: eco1-check-spares-cases eco1-masks

eco1-views: $(ECO1_DIR)/6_final.gds
	$(ECO1_SUB) views

eco1-views-copy:
	mkdir -p views/eco1
	cp $(ECO1_DIR)/handoff/$(DESIGN).lef $(subst $(BUILD_DIR),$(ECO1_DIR),$(VIEW_MODELS)) views/eco1/

eco1-signoff:
	$(MAKE) -k eco1-views eco1-signoff-run eco1-signoff-scripts

eco1-signoff-run: $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/1_synth.v
	signoff run $(ECO1_CONFIG) --out build/signoff/eco1 -j $(JOBS) $(SIGNOFF_FLAGS)

eco1-release: $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/1_synth.v
	signoff run $(ECO1_CONFIG) --release --out build/signoff/eco1_release -j $(JOBS)

# Don't-use cells in the change's synthesis and final netlist, SLVT share,
# floorplan, spare cells as the plan used them, clock report, scan shift and
# the four-state run of the patched RTL
eco1-signoff-scripts: $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/pin_bands.tcl
	for netlist in 1_synth.v 6_final.v; do \
	  python3 $(SCRIPTS_DIR)/check_dont_use.py $(ECO1_DIR)/$$netlist --list $(ECO1_DIR)/dont_use.txt || exit 1; \
	done
	python3 $(SCRIPTS_DIR)/slvt_share.py $(ECO1_DIR)/6_final.v | tee $(ECO1_DIR)/reports/6_slvt_share.txt
	BUILD_DIR=$(ECO1_DIR) CHECK_DB=$(ECO1_DIR)/6_final.odb $(OPENROAD) -log $(ECO1_DIR)/logs/check_final.log \
	  $(SCRIPTS_DIR)/check_floorplan.tcl
	BUILD_DIR=$(ECO1_DIR) CHECK_DB=$(ECO1_DIR)/6_final.odb SPARE_LIST=$(ECO1_DIR)/spares.txt $(OPENROAD) \
	  -log $(ECO1_DIR)/logs/check_final_spares.log $(SCRIPTS_DIR)/check_spares.tcl
	BUILD_DIR=$(ECO1_DIR) CLOCK_DB=$(ECO1_DIR)/6_final.odb CLOCK_SPEF=$(ECO1_DIR)/6_final.spef \
	  CLOCK_REPORT=$(ECO1_DIR)/reports/6_clock.txt $(OPENROAD) -log $(ECO1_DIR)/logs/clock_report.log \
	  $(SCRIPTS_DIR)/clock_report.tcl
	cat $(ECO1_DIR)/reports/6_clock.txt
	$(MAKE) -C scripts/scan_shift run NETLIST=$(abspath $(ECO1_DIR)/6_final.v) BUILD=$(abspath $(ECO1_DIR)/scan_shift)
	$(MAKE) -C scripts/fourstate check BUILD=$(abspath $(ECO1_DIR)/fourstate) \
	  RTL="$(abspath $(ECO1_SRC)/rtl/ckr_pkg.sv) $(abspath $(filter-out $(ECO1_SRC)/rtl/ckr_pkg.sv,$(ECO1_RTL)))"
	$(MAKE) eco1-check-spares-cases eco1-masks

# The floorplan check holds the change to the pin bands of release 1.2's
# floorplan, which the change keeps.
$(ECO1_DIR)/pin_bands.tcl: $(BUILD_DIR)/pin_bands.tcl
	cmp -s $< $@ || cp $< $@

# The spare check must fail on the change's database with one used spare
# wired off its plan.
eco1-check-spares-cases: $(ECO1_DIR)/6_final.odb
	BUILD_DIR=$(ECO1_DIR) $(OPENROAD) tests/cases/spare_eco1_faults.tcl
	! BUILD_DIR=$(ECO1_DIR) CHECK_DB=$(ECO1_DIR)/6_final_spare_faults.odb SPARE_LIST=$(ECO1_DIR)/spares.txt \
	  $(OPENROAD) $(SCRIPTS_DIR)/check_spares.tcl
	@echo "eco1-check-spares-cases: the spare check failed on a used spare wired off its plan"

# Layers of the release 1.2 and 1.3 GDS that differ
eco1-masks: $(ECO1_DIR)/6_final.gds $(BUILD_DIR)/6_final.gds
	python3 scripts/gds_layer_diff.py $(BUILD_DIR)/6_final.gds $(ECO1_DIR)/6_final.gds \
	  | tee $(ECO1_DIR)/reports/eco1_masks.txt
