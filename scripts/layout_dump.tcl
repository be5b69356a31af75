# ----------------------------------------------------------------------------
# layout_dump.tcl  Boxes of a database for the layout picture
# ----------------------------------------------------------------------------
# Run as: openroad -exit scripts/layout_dump.tcl with LAYOUT_DB and LAYOUT_TSV set

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(LAYOUT_TSV) w]

proc box_line {out kind name box dbu} {
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------- outline
box_line $out die  - [$block getDieArea] $dbu
box_line $out core - [$block getCoreArea] $dbu

# ---------------------------------------------------------------- instances
# Standard cells are named after the unit that holds them where synthesis
# kept a register name; the rest are drawn as plain logic.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box_line $out macro [$master getName] [$inst getBBox] $dbu
    } elseif {[$master isCore] && ![$master isFiller]} {
        box_line $out cell [$inst getName] [$inst getBBox] $dbu
    }
}

# ---------------------------------------------------------------- power straps
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M5 M6 M7}} continue
            box_line $out strap_$layer [$net getName] $wire $dbu
        }
    }
}

# ---------------------------------------------------------------- pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            box_line $out pin [$bterm getName] $box $dbu
        }
    }
}
close $out
