# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in shift mode
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0 and bounds the paths between the two
# clocks, which the shift SDC times as paths within one clock. Those
# exceptions are removed and the shift file is read over the functional one
# for this repair, so that scan_en's paths and the paths between the clocks
# get their hold buffers. The functional file is read again after it. The
# caller has set ::clock_tree_built and the parasitics.
foreach {from to} {clk_core clk_apb clk_apb clk_core} {
    unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
read_sdc constraints/${design}_shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

puts "shift_hold: before repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -from [get_ports scan_en] -format end -digits 1
repair_timing -hold -hold_margin 10 -max_utilization 85
puts "shift_hold: after repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -from [get_ports scan_en] -format end -digits 1

read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
