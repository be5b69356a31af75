# ----------------------------------------------------------------------------
# detail_place.tcl  Legalisation, placement-stage repair and reports
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/3_1_global.odb
read_sdc constraints/${design}_func.sdc

# ---------------------------------------------------------------- legalise
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- repair
# Setup is repaired against ideal clocks here, so that the tree starts from a
# placement that meets the period with its derates and uncertainty. SLVT
# logic is freed for repair_timing alone, which swaps only cells on failing
# paths and so stays far under the 25% SLVT cap.
estimate_parasitics -placement
repair_design -max_utilization 80
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells [lsearch -all -inline $dont_use_cells *_SL]]
repair_timing -setup -setup_margin 0 -max_utilization 80 -repair_tns 100
# Cells are not mirrored after legalisation. optimize_mirroring visits its
# candidates in the order of a hash map keyed by net addresses, so two
# builds of one commit mirrored 26,507 and 26,508 cells and went apart from
# there. It saved 1% of wire length.
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set reports $build_dir/reports
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
