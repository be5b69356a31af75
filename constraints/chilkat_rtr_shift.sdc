# ----------------------------------------------------------------------------
# chilkat_rtr_shift.sdc  Scan shift mode constraints, ps and fF
# ----------------------------------------------------------------------------

set shift_period 10000
set reset_bound  941

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_apb  -period $shift_period [get_ports clk_apb]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode
# scan_mode holds the synchronised resets released. scan_en is left free, so
# that its paths to the scan flops' SE pins and the clock gates' enables are
# timed against its budget.
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" {link_* phy_* apb_* scan_*}]
set_load 5  [get_ports -filter "direction == output" local_*]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge  [at_mean_arrival clk_apb]

# scan chains 0 to 14 on clk_core, 15 on clk_apb
set core_chains       {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs  [get_ports [concat {scan_mode} [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay  {*}$core_edge -max 3000 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 3000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs

# scan_en reaches the registers and clock gates of both clocks, so it has the
# budget against each.
set_input_delay  {*}$core_edge -max 3000 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0    [get_ports scan_en]
set_input_delay  {*}$apb_edge  -max 3000 [get_ports scan_en] -add_delay
set_input_delay  {*}$apb_edge  -min 0    [get_ports scan_en] -add_delay

set_input_delay  {*}$apb_edge  -max 3000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_edge  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge  -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge  -min 0    [get_ports {scan_out[15]}]

# Functional ports keep their functional budgets, so that capture paths from
# the pins stay timed at the shift clock.
set link_inputs  [get_ports -filter "direction == input"  link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay  {*}$core_edge -max 470 $link_inputs
set_input_delay  {*}$core_edge -min 0   $link_inputs
set_output_delay {*}$core_edge -max 470 $link_outputs
set_output_delay {*}$core_edge -min 0   $link_outputs

set local_inputs  [get_ports -filter "direction == input"  local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay  {*}$core_edge -max 330 $local_inputs
set_input_delay  {*}$core_edge -min 0   $local_inputs
set_output_delay {*}$core_edge -max 330 $local_outputs
set_output_delay {*}$core_edge -min 0   $local_outputs

set phy_inputs  [get_ports -filter "direction == input"  phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay  {*}$core_edge -max 420 $phy_inputs
set_input_delay  {*}$core_edge -min 0   $phy_inputs
set_output_delay {*}$core_edge -max 420 $phy_outputs
set_output_delay {*}$core_edge -min 0   $phy_outputs

set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ---------------------------------------------------------------- clock crossings
# The tester drives both clocks from one 10 ns timing with aligned rising
# edges, so paths between them, scan_en's among them, are timed as paths
# within one clock and have no exception.

# ---------------------------------------------------------------- resets
# The resets assert asynchronously and are released through their own
# synchronisers. Their paths are bounded like the functional crossings, with
# no hold check.
set reset_ports [get_ports {rst_core_n rst_apb_n}]
set_max_delay -ignore_clock_latency $reset_bound -from $reset_ports
set_false_path -hold -from $reset_ports
