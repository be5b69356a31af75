# ----------------------------------------------------------------------------
# clock_tree.tcl  Register tree with the macros off it
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/3_place.odb
read_sdc constraints/${design}_func.sdc

set block   [ord::get_db_block]
set reports $build_dir/reports

# ---------------------------------------------------------------- macros off the tree
# The tree builder would put the 13 macros on a tree of their own, clocked far
# from the registers. Their clock pins are taken off here and tapped from the
# register tree below, early by the offset of the specification.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {wclk rclk clk}} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock_tree: [llength $macro_clock_pins] macro clock pins taken off the tree"

# ---------------------------------------------------------------- small gated nets
# Most side-array entries have a clock gate for their own 5 or 6 flops. The tree
# builder gave each of these 784 nets a root and two tree buffers of its own
# (2,600 of run 9's 3,784 tree cells, most of them BUFx16f), so nets of up to
# eight sinks are left to their gate, which drives them directly.
set small_gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] <= 9} {
        lappend small_gated_nets [$net getName]
    }
}
set_cts_config -skip_nets $small_gated_nets
puts "clock_tree: [llength $small_gated_nets] gated nets of up to eight sinks without a tree"

# ---------------------------------------------------------------- spare flops
# The spare flops are dont_touch, which stops the tree builder from moving
# their clock pins onto its leaf buffers. The flag is lifted for the tree
# alone.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
puts "clock_tree: [llength $spare_flops] spare flops on the tree"

# ---------------------------------------------------------------- register tree
# LVT buffers on M5 wire RC (set in setup.tcl). Gated branches are levelled
# with the free ones, and leaves are clustered within 40 um. No dummy loads
# are placed to even out the leaves, because they cost about 970 cells that
# routing must pass around while moving the skew little.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $build_dir/4_1_tree.odb
