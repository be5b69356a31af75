# ----------------------------------------------------------------------------
# vt_swap.tcl  Threshold swaps for slew on the extracted final block
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set reports $build_dir/reports
set block   [ord::get_db_block]

# A swap to a faster threshold keeps the cell's outline and pins, so the
# wires and the extracted parasitics of the final block stay valid.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# ---------------------------------------------------------------- slew violators
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "vt_swap: unread line: $line"
        }
    }
    return $pins
}

source $::env(FLOW_DIR)/vt_rules.tcl

# ---------------------------------------------------------------- swap
set swap_file [open $reports/6_final_vt_swaps.txt w]
for {set round 1} {$round <= 2} {incr round} {
    set pins [slew_violators $reports/6_final_slew_round$round.txt]
    puts "vt_swap: round $round, [llength $pins] pins over the slew limit"
    if {![llength $pins]} {
        break
    }
    set drivers {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "vt_swap: no pin $name"
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {$cell ni $drivers} {
                lappend drivers $cell
            }
        }
    }
    set swapped 0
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
        incr swapped
    }
    if {!$swapped} {
        break
    }
}
close $swap_file

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_corner_slacks
report_tns -digits 1

# ---------------------------------------------------------------- views
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
