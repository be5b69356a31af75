# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed block for the ECO
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/5_2_route.odb

# This session writes no database, because extraction reorders the wires and
# drops the router's patches in the one it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_undated $build_dir/5_2_route.spef
