# ----------------------------------------------------------------------------
# Makefile  Scan shift simulation of a gate-level netlist
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
HERE      := $(CURDIR)
ROOT      := $(abspath $(HERE)/../..)
FLOW_HOME ?= /opt/orfs/flow
NETLIST   ?= $(ROOT)/build/chilkat_rtr/6_final.v
BUILD     ?= $(ROOT)/build/scan_shift
SEEDS     ?= 1 2 3

# Every source is named by its absolute path. Verilator looks for a relative
# file name in each -I folder before the working folder, and through the
# build symlink that search can reach a stale netlist of another build.
override NETLIST := $(abspath $(NETLIST))
override BUILD   := $(abspath $(BUILD))
TESTBENCH        := $(HERE)/scan_shift_tb.sv

KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LOGIC  := $(addprefix $(KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
            SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v) $(KIT)/empty.v
FLOPS  := $(HERE)/scan_cells.v $(ROOT)/scripts/fourstate/ICGx1_ASAP7_75t_R.v
MACROS := $(wildcard $(ROOT)/tb/models/*.sv)

VERILATOR_FLAGS := --binary --timing --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 2 \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

.PHONY: run icarus cells selftest fault-si fault-se

# ---------------------------------------------------------------- shift
# The kit has models of its RVT cells only, so the LVT and SLVT cells of the
# netlist are simulated as their RVT twins, which have the same function.
run: cells
	rm -rf $(BUILD)/obj $(BUILD)/shift_*.log
	sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(NETLIST) > $(BUILD)/netlist.v
	python3 scan_trace.py $(NETLIST) --models $(LOGIC) $(FLOPS) $(MACROS) --out $(BUILD) > $(BUILD)/trace.log; \
	  status=$$?; cat $(BUILD)/trace.log; exit $$status
	verilator $(VERILATOR_FLAGS) --top-module scan_shift_tb -I$(BUILD) --Mdir $(BUILD)/obj -o scan_shift \
	  $(TESTBENCH) $(BUILD)/netlist.v $(FLOPS) $(LOGIC) $(MACROS) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(BUILD)/verilator.log; exit 1; }
	for seed in $(SEEDS); do \
	  echo "scan shift, random initial state, seed $$seed"; \
	  $(BUILD)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+$$seed | tee $(BUILD)/shift_$$seed.log; \
	  grep -q "^SCAN SHIFT PASS" $(BUILD)/shift_$$seed.log || exit 1; \
	done

# Four-state run on the kit's own flop and clock gate models. It takes about
# 17 minutes at 75,000 cells.
icarus:
	rm -f $(BUILD)/shift_icarus.log
	mkdir -p $(BUILD)
	sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(NETLIST) > $(BUILD)/netlist.v
	python3 scan_trace.py $(NETLIST) --models $(LOGIC) $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACROS) --out $(BUILD) > $(BUILD)/trace.log; \
	  status=$$?; cat $(BUILD)/trace.log; exit $$status
	iverilog -g2012 -s scan_shift_tb -I$(BUILD) -o $(BUILD)/scan_shift.vvp $(TESTBENCH) $(BUILD)/netlist.v \
	  $(LOGIC) $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACROS) > $(BUILD)/iverilog.log 2>&1 \
	  || { tail -20 $(BUILD)/iverilog.log; exit 1; }
	vvp -n $(BUILD)/scan_shift.vvp | tee $(BUILD)/shift_icarus.log
	grep -q "^SCAN SHIFT PASS" $(BUILD)/shift_icarus.log

# ---------------------------------------------------------------- cell models
# The flop and clock gate models that stand in for the kit's in Verilator must
# give the same outputs as the kit's own models under random stimulus.
cells:
	mkdir -p $(BUILD)/cells
	iverilog -g2012 -s cell_check_tb -o $(BUILD)/cells/kit.vvp cell_check_tb.sv \
	  $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v 2> $(BUILD)/cells/kit_iverilog.log
	iverilog -g2012 -s cell_check_tb -o $(BUILD)/cells/own.vvp cell_check_tb.sv $(FLOPS)
	vvp -n $(BUILD)/cells/kit.vvp > $(BUILD)/cells/kit.log
	vvp -n $(BUILD)/cells/own.vvp > $(BUILD)/cells/own.log
	test $$(grep -c " out " $(BUILD)/cells/kit.log) -eq 8000
	cmp $(BUILD)/cells/kit.log $(BUILD)/cells/own.log
	@echo "cell models: flops and clock gate match the kit over 4,000 cycles"

# ---------------------------------------------------------------- faults
# Each run must fail on its own faulty copy of the netlist, and for the
# reason the fault was made for.
FAULTS := $(BUILD)_faults

selftest: fault-si fault-se

$(FAULTS)/si_moved.v $(FAULTS)/se_low.v &: $(NETLIST) scan_fault.py scan_trace.py
	python3 scan_fault.py $(NETLIST) --models $(LOGIC) $(FLOPS) $(MACROS) --out $(FAULTS)

fault-si: $(FAULTS)/si_moved.v
	! $(MAKE) run NETLIST=$< BUILD=$(FAULTS)/si_moved > $(FAULTS)/si_moved.log 2>&1
	grep "FAIL chain 3: net .* reaches flop .*, flop " $(FAULTS)/si_moved.log
	grep "scan flops on no chain" $(FAULTS)/si_moved.log
	@echo "scan shift fails on a netlist with one scan input moved, as it must"

fault-se: $(FAULTS)/se_low.v
	! $(MAKE) run NETLIST=$< BUILD=$(FAULTS)/se_low > $(FAULTS)/se_low.log 2>&1
	grep -E "^scan_trace: chain  3  clk_core +[0-9]+ flops  inverted [01]$$" $(FAULTS)/se_low.log
	grep "^SCAN SHIFT FAIL 1 of 16 chains" $(FAULTS)/se_low.log
	grep -E "^ +3  clk_core +[0-9]+ +[01] +[0-9]+ +[1-9][0-9]* " $(FAULTS)/se_low.log
	@echo "scan shift fails on a netlist with one scan enable tied low, as it must"
