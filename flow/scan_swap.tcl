# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap every flop for its mux-D scan twin
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/2_2_grid.odb

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------- swap
# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt, with SE on
# scan_en. SI stays open until the chains are stitched after placement.
# Flops with an asynchronous reset have no scan twin and keep their cell.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $name"
    }

    set nets [dict create]
    foreach pin [$inst getITerms] {
        dict set nets [[$pin getMTerm] getName] [$pin getNet]
    }
    set location [$inst getLocation]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    $scan_inst setLocation {*}$location
    foreach {pin_name net} [list CLK [dict get $nets CLK] D [dict get $nets D] QN [dict get $nets QN] SE $scan_en] {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin_name] connect $net
        }
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

# ---------------------------------------------------------------- clock gates
# Gates inferred in synthesis come with SE tied low. SE joins scan_en so that
# shift clocks every register, and the tie cells left driving nothing go.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_pin [$inst findITerm SE]
    set net [$enable_pin getNet]
    if {$net eq $scan_en} continue
    $enable_pin disconnect
    $enable_pin connect $scan_en
    incr joined
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
puts "scan_swap: $joined clock gates joined to scan_en"

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
puts "scan_swap: [llength $plain] flops left without scan: [join $plain {, }]"

global_connect
write_db $build_dir/2_3_scan.odb
