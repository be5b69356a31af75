# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
read_stage $database
source $build_dir/pin_bands.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures {}

proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        lappend failures $name
    }
}

# Boxes as {x_low y_low x_high y_high}; touching edges do not overlap.
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {first second} {
    lassign $first  ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc microns {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------- outline
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set aspect      [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - $::env(CORE_ASPECT)) < 0.02}] \
    [format "core %.2f x %.2f um, height/width %.3f (target %s)" $core_width $core_height $aspect $::env(CORE_ASPECT)]

# Utilisation counts cells, taps and macros over the core. The outline was
# set at a start of CORE_UTILIZATION and then frozen, so the RTL's own start
# is its synthesised area (cells and macros, from the synthesis report) over
# that core. Placement repair may add up to 12 points to it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set synth_area ""
set report [open $build_dir/reports/synth_stat.txt]
foreach line [split [read $report] "\n"] {
    regexp {Chip area for module '.chilkat_rtr': ([0-9.]+)} $line found synth_area
}
close $report
if {$synth_area eq ""} {
    error "check_floorplan: no chip area for chilkat_rtr in $build_dir/reports/synth_stat.txt"
}
set start [expr {$synth_area / ($core_width * $core_height)}]
verdict utilization [expr {$start >= $::env(CORE_UTILIZATION) - 0.02 && $utilization <= $start + 0.12}] \
    [format "%.1f%% (synthesised start %.1f%%, outline set at %.0f%%), cells %.0f um2, macros %.0f um2" \
        [expr {100 * $utilization}] [expr {100 * $start}] [expr {100 * $::env(CORE_UTILIZATION)}] $cell_area $macro_area]

# ---------------------------------------------------------------- macros
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
set flit_count  [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] fakeregfile_128x64]]
set table_count [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] fakeram7_256x32]]
verdict macro_count [expr {$flit_count == 12 && $table_count == 1}] "$flit_count flit buffers, $table_count table"

set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend misplaced [$inst getName]
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
            lappend misplaced "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macro_legal [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced ", "] : "fixed, inside the core, no overlap"}]

# Pins are on each macro's west edge: mirrored macros face east. A macro is
# flush with an edge when it lies within one micron of it.
proc flush {a b} {
    global dbu
    expr {abs($a - $b) <= $dbu}
}
set wrong {}
dict for {direction insts} [flit_buffers_by_port] {
    foreach inst $insts {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        switch -glob $direction {
            x* { set ok [expr {[flush [$box xMin] [$core xMin]] && $orient eq "MY"}] }
            z* { set ok [expr {[flush [$box xMax] [$core xMax]] && $orient eq "R0"}] }
            y* {
                set partner [lsearch -inline -not [dict get [flit_buffers_by_port] $direction] $inst]
                set faces_partner [expr {[$box xMin] < [[$partner getBBox] xMin] ? $orient eq "MY" : $orient eq "R0"}]
                set ok [expr {[flush [$box yMax] [$core yMax]] && $faces_partner}]
            }
        }
        if {!$ok} {
            lappend wrong "$direction [$inst getName] $orient at ([microns [$box xMin]], [microns [$box yMin]])"
        }
    }
}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32" && ![flush [[$inst getBBox] yMin] [$core yMin]]} {
        lappend wrong "table [$inst getName] off the south edge"
    }
}
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "X west MY, Z east R0, Y pairs facing, table south"}]

# ---------------------------------------------------------------- keep-outs
# No standard cell may sit within the 2 um halo around a macro.
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[overlap $keep_out [corners [$cell getBBox]]]} {
            incr intruders
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders standard cells inside a macro halo"

# ---------------------------------------------------------------- pins
set pin_rules {
    {link_x* west {M6}}
    {apb_*   west {M6}}
    {link_z* east {M6}}
    {link_y* north {M5 M7}}
    {local_* south {M5 M7}}
    {phy_*   south {M5 M7}}
    {scan_*  south {M5 M7}}
    {clk_*   south {M5 M7}}
    {rst_*   south {M5 M7}}
}
set bad_pins {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach rule $pin_rules {
        if {[string match [lindex $rule 0] $name]} {
            set expected $rule
            break
        }
    }
    if {$expected eq "" || [llength [$bterm getBPins]] != 1} {
        lappend bad_pins "$name unplaced or unexpected"
        continue
    }
    lassign $expected pattern side layers
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set actual [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {$actual ne $side || $layer ni $layers} {
        lappend bad_pins "$name on $actual $layer"
    }
    incr checked
}
verdict pins [expr {![llength $bad_pins]}] \
    [expr {[llength $bad_pins] ? "[llength $bad_pins] misplaced: [join [lrange $bad_pins 0 9] {, }]" : "$checked pins on their sides and layers"}]

# The pin bands over the macro columns carry no M6 strap.
set band_straps 0
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            foreach inst $macros {
                set macro [$inst getBBox]
                if {![flush [$macro xMin] [$core xMin]] && ![flush [$macro xMax] [$core xMax]]} continue
                if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} continue
                set side [expr {[$macro xMin] < $core_middle ? "west" : "east"}]
                foreach band $pin_bands($side) {
                    lassign $band low high
                    set y_low  [expr {max([$macro yMin], round($low * $dbu))}]
                    set y_high [expr {min([$macro yMax], round($high * $dbu))}]
                    if {[$box yMax] > $y_low && [$box yMin] < $y_high} {
                        incr band_straps
                    }
                }
            }
        }
    }
}
verdict pin_bands [expr {$band_straps == 0}] "$band_straps M6 straps in the pin bands over the columns"

# ---------------------------------------------------------------- routing layers
set top_layer [[ord::get_db_tech] findLayer M7]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                incr high_shapes
            }
        }
    }
}
set max_layer [$block getMaxRoutingLayer]
verdict routing_layers [expr {$high_shapes == 0 && $max_layer == [$top_layer getRoutingLevel] && [$block getMinRoutingLayer] <= 2}] \
    "signal layers [$block getMinRoutingLayer] to $max_layer (M1 rails, M2 to M7 signals), $high_shapes supply shapes above M7"

# ---------------------------------------------------------------- scan chains
# Repair may put buffers or inverter pairs into a chain, so each link is
# followed through them.
proc through_buffers {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

lassign [scan_domains $block] domain first_stages
set chain_count 16
set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < 15 ? "clk_core" : "clk_apb"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL"} {
        set reach [through_buffers $net]
        if {$out_net in $reach} {
            set reached 1
        }
        set next ""
        foreach reached_net $reach {
            foreach pin [$reached_net getITerms] {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    set next [$pin getInst]
                }
            }
        }
        if {$next eq ""} break
        if {[dict exists $on_chain $next]} {
            lappend chain_faults "chain $chain loops at [$next getName]"
            break
        }
        dict set on_chain $next $chain
        if {[dict get $domain $next] ne $clock} {
            lappend chain_faults "chain $chain holds [$next getName] of [dict get $domain $next]"
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0 || !$reached} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {[dict exists $first_stages $last]} {
        lappend chain_faults "chain $chain ends on synchroniser [$last getName]"
    }
    lappend lengths $length
}
set off_chain [expr {[dict size $domain] - [dict size $on_chain]}]
# Spare flops stay off the chains, and check_spares.tcl holds them to their
# list.
set exempt {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } elseif {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
            lappend chain_faults "[$inst getName] ([$master getName]) is no scan flop"
        } else {
            lappend exempt [$inst getName]
        }
    }
}
if {$off_chain} {
    lappend chain_faults "$off_chain scan flops on no chain"
}
verdict scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "$chain_count chains, lengths [lsort -integer $lengths], every flop on a chain except [llength $exempt] with an asynchronous reset and $spare_flops spares"}]

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
    puts "check_floorplan: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_floorplan: PASS"
