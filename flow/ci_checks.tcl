# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/3_1_global.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        lappend failures $name
    }
}

# ---------------------------------------------------------------- constraints
# Every object query in the SDC must match something. The queries are wrapped
# while the files are read, and each empty result is recorded. The shift file
# is read over the functional one, which it replaces for this purpose.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

foreach mode {func shift} {
    set unmatched {}
    read_sdc constraints/${design}_${mode}.sdc
    verdict "sdc_matches_$mode" [expr {![llength $unmatched]}] \
        [expr {[llength $unmatched] ? [join $unmatched "; "] : "every query matches"}]

    # The shift file leaves scan_en free, but the functional one read before
    # it held scan_en at 0. In functional mode that disables the SI checks,
    # which are timed in shift mode, so they are the only endpoints let
    # through there.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [split [string trim [sta::redirect_string_end]] "\n"]
    set findings {}
    foreach line $report {
        set item [string trim $line]
        if {$mode eq "func" && [regexp {/SI$} $item]} continue
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $item]} continue
        lappend findings $item
    }
    verdict "constrained_$mode" [expr {![llength $findings]}] \
        [expr {[llength $findings] ? "[llength $findings] lines: [join [lrange $findings 0 20] {; }]" : "no unconstrained endpoint, unclocked register or loop"}]
}

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {![$inst isFixed]} {
        lappend illegal "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    if {$orient ni {R0 MY MX R180}} {
        lappend illegal "[$inst getName] turned to $orient"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros [expr {![llength $illegal]}] \
    [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $macros] macros fixed, inside the core, on grid, apart"}]

# ---------------------------------------------------------------- supplies
set loose {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] open: [join [lrange $loose 0 9] {, }]" : "every supply pin on VDD or VSS"}]

foreach net_name {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
    verdict "grid_$net_name" $grid_ok [expr {$grid_ok ? "straps, rails and macro pins connected" : $message}]
}

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
    puts "ci_checks: FAIL ([join $failures {, }])"
    exit 1
}
puts "ci_checks: PASS"
