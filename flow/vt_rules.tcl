# ----------------------------------------------------------------------------
# vt_rules.tcl  Next faster threshold on the approved list
# ----------------------------------------------------------------------------

proc faster_master {name} {
    global vt_list dont_use_cells
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
        return ""
    }
    set order {R L SL}
    foreach next [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
        if {$next in $vt_list && "$stem$next" ni $dont_use_cells} {
            return $stem$next
        }
    }
    return ""
}
