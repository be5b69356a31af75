# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of chilkat_rtr
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/chilkat_rtr.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 4

include flow/flow.mk

.PHONY: all help lint bench model model-check fourstate picture ci ci-front ci-flow

all: place

help:
	@echo "make ci         the checks of every landing (the README's test command)"
	@echo "make bench      sign-off's lock, design, bench and mutants groups on the RTL"
	@echo "make place      synthesis, floorplan, grid, scan and placement"
	@echo "make picture    the layout picture of the placed block"
	@echo "make model      the Murphi models (outside CI)"

# ---------------------------------------------------------------- front end
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module chilkat_rtr \
	  rtl/ckr_pkg.sv $(filter-out rtl/ckr_pkg.sv,$(RTL_FILES)) tb/models/*.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench -j $(JOBS)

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

# ---------------------------------------------------------------- continuous integration
# The front end and the flow run side by side: the flow takes 8 threads and
# sign-off's simulations JOBS cores.
ci-front: bench model-check fourstate

ci-flow: ci-place check-netlist check-floorplan check-cases
	$(SIGNOFF) --early $(BUILD_DIR)/3_1_global.odb --out build/signoff/early -j $(JOBS)

ci:
	$(MAKE) -k -j 2 ci-front ci-flow
