# ----------------------------------------------------------------------------
# chilkat_rtr_func.sdc  Functional mode constraints, ps and fF
# ----------------------------------------------------------------------------

set core_period 941
set apb_period  10000

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode
# Scan is off in functional mode: the scan flops take D, and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal edge before it.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge  [at_mean_arrival clk_apb]

# network ports, controllers at the die edge
set link_inputs  [get_ports -filter "direction == input"  link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay  {*}$core_edge -max 470 $link_inputs
set_input_delay  {*}$core_edge -min 0   $link_inputs
set_output_delay {*}$core_edge -max 470 $link_outputs
set_output_delay {*}$core_edge -min 0   $link_outputs

# local port, adjacent NoC bridge
set local_inputs  [get_ports -filter "direction == input"  local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay  {*}$core_edge -max 330 $local_inputs
set_input_delay  {*}$core_edge -min 0   $local_inputs
set_output_delay {*}$core_edge -max 330 $local_outputs
set_output_delay {*}$core_edge -min 0   $local_outputs

# PHY sideband
set phy_inputs  [get_ports -filter "direction == input"  phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay  {*}$core_edge -max 420 $phy_inputs
set_input_delay  {*}$core_edge -min 0   $phy_inputs
set_output_delay {*}$core_edge -max 420 $phy_outputs
set_output_delay {*}$core_edge -min 0   $phy_outputs

# APB
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# scan data, which moves only in shift mode, with the budget of the network
# ports so that the last flop of each chain keeps a bounded path to its pin
set core_chains       {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay  {*}$core_edge -max 470  $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 470  $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs
set_input_delay  {*}$apb_edge  -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_edge  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge  -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge  -min 0    [get_ports {scan_out[15]}]

# ---------------------------------------------------------------- clock crossings
# The register block crosses between the clocks through two-flop synchronisers
# and held data. The paths are bounded to one core period so that the held data
# settle before the synchronised request, and hold is not checked between
# unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb]  -to [get_clocks clk_core]

# ---------------------------------------------------------------- resets
# The resets assert asynchronously and are released through their own
# synchronisers. Their paths are bounded to one core period, with no hold check.
set reset_ports [get_ports {rst_core_n rst_apb_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports
