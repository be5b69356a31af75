# ----------------------------------------------------------------------------
# eco1_final.tcl  Views, extraction and checks of engineering change 1
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $build_dir/5_eco1.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set reports $build_dir/reports

# The filler of release 1.2 is kept as it is, since no cell moved.
check_placement -verbose

# ---------------------------------------------------------------- views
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

# A threshold swap would resize a cell, which the change may not do, so a pin
# over a limit fails the stage and goes back to the plan.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [sta::max_fanout_violation_count]}]
if {$electrical} {
    error "eco1_final: $electrical pins over a slew, capacitance or fanout limit ($reports/6_final_electrical.txt)"
}

# Paths through the used spares, routed and extracted
set plan_file [open $::env(ECO1_PLAN)]
set spare_cells [lmap line [split [read $plan_file] "\n"] {
    if {[lindex $line 0] ne "spare"} continue
    lindex $line 2
}]
close $plan_file
set through [concat {*}[lmap name $spare_cells { get_pins $name/* -filter "direction == output" }]]
report_checks -path_delay max -corner slow -through $through -group_path_count 30 -endpoint_path_count 1 \
    -format end > $reports/eco1_routed_setup.txt
report_checks -path_delay min -corner fast -through $through -group_path_count 30 -endpoint_path_count 1 \
    -format end > $reports/eco1_routed_hold.txt

report_corner_slacks
report_tns -digits 1
report_design_area
