# ----------------------------------------------------------------------------
# hold_trial.tcl  Hold repair of the tree stage with a chosen buffer
# ----------------------------------------------------------------------------

# Reads HOLD_DB, a tree-stage database whose hold buffers were taken out by
# hold_census.tcl, and repairs hold as clock_repair.tcl does. HOLD_BUFFER, when
# set, is the only buffer that the repair may use. Writes HOLD_OUT.

set ::env(CORNERS) "slow fast"
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $::env(HOLD_DB)

# The resizer keeps the buffer list of its first command, so the hold buffer
# is set before any parasitics are estimated.
set hold_buffer [expr {[info exists ::env(HOLD_BUFFER)] ? $::env(HOLD_BUFFER) : ""}]
if {$hold_buffer ne ""} {
    set_opt_config -disable_buffer_pruning true
    foreach cell [get_lib_cells *] {
        if {[get_property $cell is_buffer] && [get_name $cell] ne $hold_buffer} {
            set_dont_use $cell
        }
    }
}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "hold_trial: before repair"
report_corner_slacks

# ---------------------------------------------------------------- hold repair
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_design_area
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
puts "hold_trial: hold buffers $masters"
report_corner_slacks
report_tns -digits 1
write_db $::env(HOLD_OUT)
