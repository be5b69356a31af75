# ----------------------------------------------------------------------------
# eco1_ndr.tcl  New wires against the clock rule's spacing
# ----------------------------------------------------------------------------

# The clock nets keep their non-default rule (double spacing) in the
# database, but the ECO route holds them as special shapes, which the router
# spaces at the layer's default only. New wires are therefore measured
# against every clock wire here, and eco1.tcl routes again those inside it.

# ---------------------------------------------------------------- wire boxes
# Each box of a net's wire on a routing layer, vias' metal included, as
# {layer x0 y0 x1 y1}.
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set boxes {}
    set path_itr   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

# ---------------------------------------------------------------- pairs
# Every new box closer to a clock box of its layer than the clock rule's
# spacing there, as {net clock_net layer distance spacing clock_box}.
proc ndr_spacing_pairs {nets} {
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set bucket 2000
    set clock_boxes [dict create]
    set spacing [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }
        foreach box [wire_boxes $net] {
            lassign $box layer_name x0 y0 x1 y1
            set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
            if {$layer_rule eq "NULL"} {
                continue
            }
            dict set spacing [$net getName] $layer_name [$layer_rule getSpacing]
            for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
                for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                    dict lappend clock_boxes "$layer_name $bx $by" [list [$net getName] $x0 $y0 $x1 $y1]
                }
            }
        }
    }

    set pairs {}
    foreach net $nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set seen [dict create]
        foreach box [wire_boxes $net] {
            lassign $box layer_name x0 y0 x1 y1
            for {set bx [expr {($x0 - 100) / $bucket}]} {$bx <= ($x1 + 100) / $bucket} {incr bx} {
                for {set by [expr {($y0 - 100) / $bucket}]} {$by <= ($y1 + 100) / $bucket} {incr by} {
                    if {![dict exists $clock_boxes "$layer_name $bx $by"]} {
                        continue
                    }
                    foreach clock [dict get $clock_boxes "$layer_name $bx $by"] {
                        lassign $clock clock_net cx0 cy0 cx1 cy1
                        set required [dict get $spacing $clock_net $layer_name]
                        set dx [expr {max(0, max($x0, $cx0) - min($x1, $cx1))}]
                        set dy [expr {max(0, max($y0, $cy0) - min($y1, $cy1))}]
                        set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
                        set key "$clock_net $layer_name $cx0 $cy0 $cx1 $cy1"
                        if {$gap < $required && ![dict exists $seen $key]} {
                            dict set seen $key 1
                            lappend pairs [list [$net getName] $clock_net $layer_name $gap $required \
                                               [list $cx0 $cy0 $cx1 $cy1]]
                        }
                    }
                }
            }
        }
    }
    return $pairs
}
