# ----------------------------------------------------------------------------
# clock_slew_swap.tcl  Threshold swaps for clock slew at the typical corner
# ----------------------------------------------------------------------------

# Sign-off holds the slew at every register's clock pin to 60 ps at the
# typical corner, which the stages before do not load. Run 13 had five pins
# at 61.0 ps behind an RVT clock gate that drives six flops. A driver whose
# pin is within 2 ps of the limit gets a faster threshold, which keeps its
# outline and the wiring. The flow's extraction gave the same 60.958 ps as
# sign-off's on those pins.
set corner_files(typical) {TT nldm_211120.lib.gz nldm_220122.lib.gz nldm_220123.lib}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/vt_rules.tcl
read_stage $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set reports $build_dir/reports
set clock_slew_target 58.0

# ---------------------------------------------------------------- pins near the limit
proc slow_clock_pins {target} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $target} {
            lappend pins $pin
        }
    }
    return $pins
}

# ---------------------------------------------------------------- swap
set swap_file [open $reports/6_final_clock_swaps.txt w]
set pins [slow_clock_pins $clock_slew_target]
puts "clock_slew_swap: [llength $pins] register clock pins over $clock_slew_target ps at TT"
set drivers {}
foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {$cell ni $drivers} {
            lappend drivers $cell
        }
    }
}
foreach cell $drivers {
    set inst   [sta::sta_to_db_inst $cell]
    set before [[$inst getMaster] getName]
    set after  [faster_master $before]
    if {$after eq ""} {
        puts $swap_file "kept [$inst getName] $before"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $after]
    puts $swap_file "swapped [$inst getName] $before $after"
}
close $swap_file

set left [slow_clock_pins $clock_slew_target]
puts "clock_slew_swap: [llength $left] register clock pins over $clock_slew_target ps at TT after the swaps"
foreach pin $left {
    puts [format "clock_slew_swap: %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
