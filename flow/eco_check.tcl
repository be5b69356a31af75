# ----------------------------------------------------------------------------
# eco_check.tcl  Router's check around the new ECO wires
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set box_file [open $::env(ECO_BOXES)]
set index 0
while {[gets $box_file box] >= 0} {
    set category eco_check_[incr index]
    drt::check_drc -box $box -output_file $::env(ECO_CHECK).$index.rpt -marker_name $category
}
close $box_file
