# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core_chains 15
set apb_chain   15

# ---------------------------------------------------------------- scan flops
# No chain may end on a synchroniser's first stage, because the scan-out path
# would then cross between the clocks.
lassign [scan_domains $block] domain first_stages
set flops(clk_core) {}
set flops(clk_apb)  {}
dict for {inst root} $domain {
    if {![info exists flops($root)]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    lappend flops($root) $inst
}
puts "scan_stitch: [dict size $first_stages] synchroniser first stages"

# ---------------------------------------------------------------- order
# Each chain runs up the left half of its stripe and down the right half, so
# that it starts and ends near the south edge with the scan ports.
proc chain_order {insts} {
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
    set half [expr {[llength $sorted] / 2}]
    set left  [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }]
    set right [lmap item [lrange $sorted $half end] { lindex $item 0 }]
    set up   [lsort -integer -index 1 [lmap inst $left  { list $inst [lindex [$inst getLocation] 1] }]]
    set down [lsort -integer -index 1 -decreasing [lmap inst $right { list $inst [lindex [$inst getLocation] 1] }]]
    set order [lmap item [concat $up $down] { lindex $item 0 }]

    # Flops behind one clock gate stay together, each group at the median of
    # its members' places on the path. Neighbours then share the clock path
    # down to the gate, so few scan hold buffers are needed after the tree.
    set groups [dict create]
    set index 0
    foreach inst $order {
        dict lappend groups [[[$inst findITerm CLK] getNet] getId] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {key members} $groups {
        set median [lindex $members [expr {[llength $members] / 2}] 0]
        lappend ranked [list $median [lmap member $members { lindex $member 1 }]]
    }
    set order [concat {*}[lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }]]

    # Falling-edge flops shift first, so that no rising-edge flop overtakes them.
    set falling [lsearch -all -inline -glob -index 0 [lmap inst $order { list [[$inst getMaster] getName] $inst }] SDFL*]
    set rising  [lsearch -all -inline -not -glob -index 0 [lmap inst $order { list [[$inst getMaster] getName] $inst }] SDFL*]
    return [lmap item [concat $falling $rising] { lindex $item 1 }]
}

set chains [dict create]
set by_x [lsort -integer -index 1 [lmap inst $flops(clk_core) { list $inst [lindex [$inst getLocation] 0] }]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [chain_order [lmap item [lrange $by_x $first $last] { lindex $item 0 }]]
}
dict set chains $apb_chain [chain_order $flops(clk_apb)]

# ---------------------------------------------------------------- stitch
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build_dir/reports/scan_chains.txt w]
dict for {chain insts} $chains {
    set last_index [expr {[llength $insts] - 1}]
    while {$last_index > 0 && [dict exists $first_stages [lindex $insts end]]} {
        set insts [linsert [lrange $insts 0 end-1] end-1 [lindex $insts end]]
        incr last_index -1
    }
    if {[dict exists $first_stages [lindex $insts end]]} {
        error "scan_stitch: chain $chain can only end on a synchroniser"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $insts {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The scan-out port leaves its tie cell for the last flop of the chain.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        foreach pin [$old_net getITerms] {
            set tie [$pin getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old_net getITerms]]} {
            odb::dbNet_destroy $old_net
        }
    }

    set clock [dict get $domain [lindex $insts 0]]
    puts $report "chain $chain $clock [llength $insts] flops"
    foreach inst $insts {
        puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $chain on $clock, [llength $insts] flops"
}
close $report
