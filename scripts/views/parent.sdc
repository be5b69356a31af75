# ----------------------------------------------------------------------------
# parent.sdc  Chip constraints around the block, ps and fF
# ----------------------------------------------------------------------------

# ::parent_view is netlist or model. ::model_derate is "own" for models that
# carry the block's own derates, "chip" for models that take the chip's.

set core_period 941
set apb_period  10000

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------- drive and load
# The chip's clock tree reaches each clock pin with a 30 ps slew, and its
# latency to the pin is the chip's own. A driving cell on a clock pin would
# be timed into the model's lumped pin capacitance but into the extracted
# wire of the netlist, which put the model's clock 8 to 24 ps off at SS.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_apb}} {
        lappend data_inputs $port
    }
}
set_input_transition 30 [get_ports {clk_core clk_apb}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [get_ports -filter "direction == output" {link_* phy_* apb_* scan_*}]
set_load 5  [get_ports -filter "direction == output" local_*]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {$::parent_view eq "netlist"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
} elseif {$::model_derate eq "own"} {
    # The models already hold the block's derates, so the chip's must not
    # be applied on top of them.
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */chilkat_rtr]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells */chilkat_rtr]
}

# ---------------------------------------------------------------- far ends
# The far-end registers are clocked at the mean clock arrival of the block's
# registers and macros, so that the budgets count from the same point in both
# views.
source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_apb} {
    if {![info exists ::far_latency($clock)]} {
        set ::far_latency($clock) [mean_clock_arrival $clock]
    }
}

proc far_end {clock budget inputs outputs} {
    set latency $::far_latency($clock)
    set_input_delay  -clock $clock -max [expr {$latency + $budget}] $inputs
    set_input_delay  -clock $clock -min $latency                    $inputs
    set_output_delay -clock $clock -max [expr {$budget - $latency}] $outputs
    set_output_delay -clock $clock -min [expr {-$latency}]          $outputs
}

# network ports
far_end clk_core 470 [get_ports -filter "direction == input" link_*] [get_ports -filter "direction == output" link_*]

# local port
far_end clk_core 330 [get_ports -filter "direction == input" local_*] [get_ports -filter "direction == output" local_*]

# PHY sideband
far_end clk_core 420 [get_ports -filter "direction == input" phy_*] [get_ports -filter "direction == output" phy_*]

# APB
far_end clk_apb 4000 [get_ports -filter "direction == input" apb_*] [get_ports -filter "direction == output" apb_*]

# ---------------------------------------------------------------- block exceptions
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb]  -to [get_clocks clk_core]
