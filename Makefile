# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of chilkat_rtr
# ----------------------------------------------------------------------------

SHELL   := /bin/bash

# A recipe's pipe fails when any command in it fails, not only its last (tee).
.SHELLFLAGS := -o pipefail -c

CONFIG  := signoff/chilkat_rtr.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 4

include flow/flow.mk

.PHONY: all help lint bench model model-check fourstate picture picture-final ci ci-front ci-flow
.PHONY: signoff signoff-run signoff-scripts check-netlists check-final clock-report scan-shift views views-copy
.PHONY: stage-hashes reset-gate-report release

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
ci-front: bench model-check fourstate

ci-flow: ci-place check-netlist check-floorplan check-reset-tree check-spares check-cases
	$(SIGNOFF) --early $(BUILD_DIR)/3_1_global.odb --out build/signoff/early -j $(JOBS)

ci:
	$(MAKE) -k -j 2 ci-front ci-flow

# ---------------------------------------------------------------- sign-off
# The whole run from a clean checkout: every stage to GDS, the hand-off
# views, the sign-off command in both modes at both corners and the
# project's own checks.
# The views come first, so that sign-off compares the committed ones with
# views of the same database. Each part runs even when another fails, and
# any failure fails the target.
signoff:
	$(MAKE) -k views signoff-run signoff-scripts

# SIGNOFF_FLAGS takes --record or --release.
signoff-run: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) --out build/signoff/full -j $(JOBS) $(SIGNOFF_FLAGS)

# The release bars, on the same build
release: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) --release --out build/signoff/release -j $(JOBS)

signoff-scripts: check-netlists check-final clock-report scan-shift fourstate

# Don't-use cells in every netlist from synthesis to the final one, and the
# SLVT share of the final netlist.
NETLISTS := 1_synth.v 3_place.v 4_cts.v 5_1_grt.v 5_2_route.v $(if $(filter 1,$(ECO)),5_3_eco.v 5_4_eco.v) 6_final.v
check-netlists: $(BUILD_DIR)/6_final.odb
	for netlist in $(NETLISTS); do \
	  python3 $(SCRIPTS_DIR)/check_dont_use.py $(BUILD_DIR)/$$netlist --list $(BUILD_DIR)/dont_use.txt || exit 1; \
	done
	$(call slvt_share,$(BUILD_DIR)/6_final.v,$(BUILD_DIR)/reports/6_slvt_share.txt)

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
               5_3_eco.odb 5_3_eco.spef 5_4_eco.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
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
