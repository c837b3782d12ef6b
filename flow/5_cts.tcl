# ============================================================================
# 5_cts.tcl  Clock trees, port timing after the tree and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $out_dir/4_place.odb $root/sdc/flow.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the tree builder, which would give them a macro
# tree of their own that arrives well ahead of the flops beside them. Each
# is hung on the register tree at the buffer nearest its clock pin instead.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

foreach {name net} $sram_clocks {
    set inst [$block findInst $name]
    lassign [$inst getLocation] macro_x macro_y

    # Buffers that the tree put below the SRAM's own net, so that its clock
    # gate still applies
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set drives_flops 0
        foreach iterm [$current getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[string match clkbuf* [$load getName]]} {
                lappend queue [[$load findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$load getMaster] getName]]} {
                set drives_flops 1
            }
        }
        if {$drives_flops} { lappend leaves $current }
    }

    set best $net
    set best_distance 1e18
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    [$inst findITerm clk] connect $best
}

repair_clock_nets

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_constraints $root/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

save_checkpoint 5_cts
estimate_parasitics -placement
report_stage 5_cts
report_clock_skew -digits 1 >> $out_dir/reports/5_cts.rpt
save_picture 5_cts
