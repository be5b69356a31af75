# ----------------------------------------------------------------------------
# check_reset_tree.tcl  Resets reach registers only through a clocked stage
# ----------------------------------------------------------------------------

# A register with an asynchronous clear (a reset synchroniser's stage) may
# feed only another such stage, one plain flop or output ports. The plain
# flop's fanout is the distributed reset, a timed single-cycle path. A
# synchroniser output that reached the registers' reset logic directly
# would load them at different times on an asynchronous assertion.

source $::env(FLOW_DIR)/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
read_stage $database
read_sdc constraints/${design}_func.sdc

set failures 0
set stages [get_cells -filter "ref_name =~ DFFASRHQN*"]
if {![llength $stages]} {
    error "check_reset_tree: no synchroniser stage (DFFASRHQN*) found"
}
set stage_names [lmap cell $stages { get_full_name $cell }]

foreach cell $stages {
    set name [get_full_name $cell]
    set plain {}
    foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {$owner in $stage_names} continue
        lappend plain [get_full_name $pin]
    }
    if {[llength $plain] > 1} {
        puts "FAIL $name reaches [llength $plain] register pins directly, for example [lrange $plain 0 2]"
        incr failures
        continue
    }
    if {[llength $plain] == 1} {
        set flop [get_cells -of_objects [get_pins [lindex $plain 0]]]
        set loads [get_fanout -from [get_pins -of_objects $flop -filter "direction == output"] -endpoints_only -flat]
        set paths [find_timing_paths -from $flop -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL [get_full_name $flop] distributes the reset on an untimed path"
            incr failures
            continue
        }
        puts [format "PASS %-40s through %s to %d endpoints, worst setup slack %.1f ps" \
            $name [get_full_name $flop] [llength $loads] [get_property [lindex $paths 0] slack]]
    } else {
        puts "PASS $name feeds only synchroniser stages and output ports"
    }
}
if {$failures} {
    error "check_reset_tree: $failures synchroniser stages reach registers without a clocked stage"
}
