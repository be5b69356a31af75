# ----------------------------------------------------------------------------
# spare_eco1_faults.tcl  Change database with one used spare miswired
# ----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]

# The first used two-input gate of the list gets its first input on its
# second input's net as well, a wiring slip that leaves every cell in place.
set list_file [open $::env(BUILD_DIR)/spares.txt]
set victim ""
foreach line [split [string trim [read $list_file]] "\n"] {
    if {[lindex $line 5] eq "used" && [string match *_nor_* [lindex $line 0]]} {
        set victim [lindex $line 0]
        break
    }
}
close $list_file
if {$victim eq ""} {
    error "spare_eco1_faults: no used spare NOR2 in the list"
}

set inst [$block findInst $victim]
set first  [$inst findITerm A]
set second [$inst findITerm B]
set net [$second getNet]
$first disconnect
$first connect $net
puts "fault: $victim/A moved onto [$net getName]"

write_db $::env(BUILD_DIR)/6_final_spare_faults.odb
