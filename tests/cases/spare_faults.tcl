# ----------------------------------------------------------------------------
# spare_faults.tcl  Placed database with seven spare cell faults
# ----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]

# Spares and their tie nets are dont_touch, which stops any change to them.
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spare_faults: no spare $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

# ---------------------------------------------------------------- NAND removed
odb::dbInst_destroy [spare spare_0_nand_0]
puts "fault: spare_0_nand_0 removed"

# ---------------------------------------------------------------- flop moved
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set flop [spare spare_1_flop_0]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 4 * $site_width}] $y
$flop setPlacementStatus FIRM
puts "fault: spare_1_flop_0 moved four sites east"

# ---------------------------------------------------------------- inverter resized
[spare spare_2_inv_0] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
puts "fault: spare_2_inv_0 resized to INVx2"

# ---------------------------------------------------------------- buffer wired in
# The buffer's output takes over the neighbouring inverter's input, which
# leaves that input off its tie cell.
set buffer [spare spare_3_buf_0]
set inverter [spare spare_3_inv_0]
set net [odb::dbNet_create $block spare_fault_net]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
[$buffer findITerm Y] connect $net
puts "fault: spare_3_buf_0 drives spare_3_inv_0"

# ---------------------------------------------------------------- flop clock tied
set flop [spare spare_4_flop_1]
set tie_net [[[$block findInst spare_4_tie_0] findITerm L] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $tie_net
puts "fault: spare_4_flop_1 clocked from its tie cell"

# ---------------------------------------------------------------- supply pin open
[[spare spare_5_xor_0] findITerm VDD] disconnect
puts "fault: spare_5_xor_0/VDD open"

# ---------------------------------------------------------------- spare not listed
odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] spare_unlisted
puts "fault: spare_unlisted added"

write_db $::env(BUILD_DIR)/3_place_spare_faults.odb
