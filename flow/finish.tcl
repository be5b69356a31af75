# ----------------------------------------------------------------------------
# finish.tcl  Filler, extraction, final reports and views
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $build_dir/$::env(FINISH_SOURCE).odb

# The previous stage's netlist, for the don't-use check of every netlist
write_verilog $build_dir/$::env(FINISH_SOURCE).v

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set reports $build_dir/reports

# ---------------------------------------------------------------- filler
# Taps stay where the floorplan put them. Every remaining gap in every row
# gets a filler, whose flavour the placer matches to the cells beside it.
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ---------------------------------------------------------------- views
# The views are written before extraction, which reorders every wire and
# drops the detailed router's patches.
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

# ---------------------------------------------------------------- parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_undated $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_corner_slacks
report_tns -digits 1
report_design_area
