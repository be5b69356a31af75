# ----------------------------------------------------------------------------
# views.tcl  Hand-off views: abstract, timing model, netlist
# ----------------------------------------------------------------------------

# One corner per session (CORNERS), because with both loaded the fast timing
# model takes the slow corner's clock-to-output and hides hold misses above.
source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set corner  [lindex $corner_list 0]
set handoff $build_dir/handoff
file mkdir $handoff

write_timing_model $handoff/${design}_${corner}.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/${design}.lef
    write_verilog $handoff/${design}.v
    file copy -force $build_dir/6_final.spef $handoff/${design}.spef
    file copy -force $build_dir/6_final.gds  $handoff/${design}.gds
    foreach mode {func shift} {
        file copy -force constraints/${design}_${mode}.sdc $handoff/${design}_${mode}.sdc
    }
    file copy -force $build_dir/dont_use.txt $handoff/${design}_dont_use.txt
}
