# ----------------------------------------------------------------------------
# Makefile  Four-state simulation of the control outputs in Icarus
# ----------------------------------------------------------------------------

ROOT   := ../..
BUILD  := $(ROOT)/build/fourstate
RTL    := $(ROOT)/rtl/ckr_pkg.sv $(filter-out $(ROOT)/rtl/ckr_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
MODELS := $(wildcard $(ROOT)/tb/models/*.sv) ICGx1_ASAP7_75t_R.v

.PHONY: run check selftest

run: check selftest

check:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/fourstate.vvp -s fourstate_tb $(MODELS) $(RTL) fourstate_tb.sv
	vvp -n $(BUILD)/fourstate.vvp | tee $(BUILD)/fourstate.log
	grep -q "^FOURSTATE PASS" $(BUILD)/fourstate.log

# The check must fail on a copy of the RTL whose reset synchronisers clear
# to unknown values
selftest:
	rm -rf $(BUILD)/broken
	mkdir -p $(BUILD)/broken
	cp $(RTL) $(BUILD)/broken/
	sed -i "s/stage <= 2'b00;/stage <= 2'bxx;/" $(BUILD)/broken/ckr_reset_sync.sv
	grep -q "2'bxx" $(BUILD)/broken/ckr_reset_sync.sv
	iverilog -g2012 -o $(BUILD)/fourstate_broken.vvp -s fourstate_tb $(MODELS) \
	  $(BUILD)/broken/ckr_pkg.sv $$(ls $(BUILD)/broken/*.sv | grep -v ckr_pkg.sv) fourstate_tb.sv
	! vvp -n $(BUILD)/fourstate_broken.vvp > $(BUILD)/fourstate_broken.log 2>&1
	grep -q "^FOURSTATE FAIL" $(BUILD)/fourstate_broken.log
	@echo "four-state check fails on a copy with unknown reset synchronisers, as it must"
