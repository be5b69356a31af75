# ----------------------------------------------------------------------------
# reports.tcl  Report procedures of the stages after the clock tree
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- slack by corner
# Worst setup slack at SS and worst hold slack at each loaded corner.
proc report_corner_slacks {} {
    global corner_list
    foreach corner $corner_list {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            puts [format "worst %-5s slack %-5s %s" [dict get {max setup min hold} $side] $corner $slack]
        }
    }
}
