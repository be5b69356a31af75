# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed block for the ECO
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
# 5_2_route for the ECO's first pass, 5_3_eco for its second
set extract_source [expr {[info exists ::env(EXTRACT_SOURCE)] ? $::env(EXTRACT_SOURCE) : "5_2_route"}]
read_stage $build_dir/$extract_source.odb

# This session writes no database, because extraction reorders the wires and
# drops the router's patches in the one it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_undated $build_dir/$extract_source.spef
