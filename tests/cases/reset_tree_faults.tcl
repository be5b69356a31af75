# ----------------------------------------------------------------------------
# reset_tree_faults.tcl  Placed database with the core reset stage bypassed
# ----------------------------------------------------------------------------

# The core synchroniser's asynchronous stage is joined straight to the
# distributed reset net, the wiring that the clocked stage exists to avoid.
source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set stage [$block findInst {u_core_reset.stage[1]$_DFF_PN0_}]
if {$stage eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match u_core_reset.stage*1* [$inst getName]]} {
            set stage $inst
        }
    }
}
set flop "NULL"
foreach inst [$block getInsts] {
    if {[string match u_core_reset.distributed* [$inst getName]]} {
        set flop $inst
    }
}
if {$stage eq "NULL" || $flop eq "NULL"} {
    error "reset_tree_faults: core synchroniser stages not found"
}

set distributed_net [[$flop findITerm QN] getNet]
[$flop findITerm QN] disconnect
[$stage findITerm QN] disconnect
[$stage findITerm QN] connect $distributed_net
write_db $build_dir/3_place_reset_fault.odb
