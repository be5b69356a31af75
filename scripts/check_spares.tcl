# ----------------------------------------------------------------------------
# check_spares.tcl  Spare cells present, fixed, tied and unloaded
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set listing  [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/spares.txt"}]
read_stage $database

set block [ord::get_db_block]
set failures {}

proc verdict {name faults detail} {
    global failures
    set ok [expr {![llength $faults]}]
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name \
        [expr {$ok ? $detail : "[llength $faults]: [join [lrange $faults 0 9] {; }]"}]]
    if {!$ok} {
        lappend failures $name
    }
}

# ---------------------------------------------------------------- expected list
# A spare that an engineering change has used is listed with the word used
# and each of its pins as pin=net.
set expected [dict create]
set used [dict create]
set file [open $listing]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name master x y orient state
    dict set expected $name [list $master $x $y $orient]
    if {$state eq "used"} {
        set pins [dict create]
        foreach pair [lrange $line 6 end] {
            lassign [split $pair =] pin net
            dict set pins $pin $net
        }
        dict set used $name $pins
    } elseif {$state ne ""} {
        puts "check_spares: FAIL (unread line in $listing: $line)"
        exit 1
    }
}
close $file
if {![dict size $expected]} {
    puts "check_spares: FAIL (no spare cell listed in $listing)"
    exit 1
}

# ---------------------------------------------------------------- presence and place
set missing {}
set moved {}
set resized {}
set loose {}
dict for {name place} $expected {
    lassign $place master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name is [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] actual_x actual_y
    if {$actual_x != $x || $actual_y != $y || [$inst getOrient] ne $orient} {
        lappend moved "$name at $actual_x $actual_y [$inst getOrient]"
    }
    if {![$inst isFixed] || (![dict exists $used $name] && ![$inst isDoNotTouch])} {
        lappend loose "$name [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
    }
}

set unlisted {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
        lappend unlisted [$inst getName]
    }
}

verdict present $missing "[dict size $expected] spare cells"
verdict unlisted $unlisted "no other instance named spare_*"
verdict in_place $moved "every spare at its listed site and orientation"
verdict cells $resized "every spare of its listed cell"
verdict fixed $loose "every spare fixed, every unused one dont_touch"

# ---------------------------------------------------------------- connections
# Outputs stay open and data inputs stay on a spare tie cell. A tie net may
# carry spare inputs only. Flop clocks lead back to a clock port, and the
# supply pins are on their nets, which global_connect skips for dont_touch
# cells.
proc spare_tie {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set connected {}
set untied {}
set unclocked {}
set unpowered {}
set unplanned {}
dict for {name place} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[dict exists $used $name]} {
        set planned [dict get $used $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType]} {
                    lappend unpowered "$name/[[$iterm getMTerm] getName]"
                }
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            if {![dict exists $planned $pin] || [dict get $planned $pin] ne $net} {
                lappend unplanned "$name/$pin on '$net'"
            }
        }
        continue
    }
    set is_tie [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend unpowered $pin
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                if {$is_tie} {
                    lappend untied "$pin drives nothing"
                }
                continue
            }
            set others [lsearch -all -inline -not [$net getITerms] $iterm]
            if {[llength [$net getBTerms]]} {
                lappend connected "$pin drives a port"
            }
            foreach other $others {
                set load [$other getInst]
                if {!$is_tie || ![string match spare_* [$load getName]]} {
                    lappend connected "$pin drives [$load getName]/[[$other getMTerm] getName]"
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            if {[clock_root $inst] eq ""} {
                lappend unclocked $pin
            }
        } elseif {$net eq "NULL" || ![spare_tie $net]} {
            lappend untied $pin
        }
    }
}

verdict outputs_open $connected "no spare output drives a net"
verdict inputs_tied $untied "every data input on a spare tie cell"
verdict clocks $unclocked "every spare flop clocked from a port"
verdict supplies $unpowered "every supply pin on VDD or VSS"
verdict used_as_planned $unplanned "[dict size $used] used spares connected as listed"

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
    puts "check_spares: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_spares: PASS"
