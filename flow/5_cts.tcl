# ============================================================================
# 5_cts.tcl  Clock trees, port timing after the tree and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $out_dir/4_place.odb $root/sdc/flow.sdc
set block [ord::get_db_block]
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# The unit gates sit near the clock root, and each drives the trunk of its
# unit across the die. On global-route parasitics the ICGx1 of the in-flight
# unit drove 25.8 fF with 404 ps of slew and 184 ps of delay, which the tree
# builder had not seen, so the unit's flops launched 396 ps after the
# registers they feed (run 09). The unit gates are sized up before the tree
# is built around them.
set unit_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set unit_gates 0
foreach inst [$block getInsts] {
    if {![string match u_cg_*.u_icg [$inst getName]]} continue
    $inst swapMaster $unit_gate_master
    incr unit_gates
}
puts "Unit clock gates sized to ICGx4: $unit_gates"
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the tree builder, which would give them a macro
# tree of their own that arrives well ahead of the flops beside them. Each
# gets a buffer of its own, driven from the node of its gated tree that
# brings it nearest the flops' latency.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
}

# Most of the idle power of run 10 went to the part of clk that no gate
# stops: 46 latency-balancing delay buffers, 90 BUFx8 leaf buffers and 87
# dummy loads, so the tree has no dummy loads. The root buffer is a BUFx12
# and the leaf buffers BUFx8. On run 14's placement that took the mean
# arrival at the flops of clk from 817 to 717 ps and the latest from 1,064
# to 862 ps, clock pins over 60 ps of slew at SS from 747 to 362, and
# setup before repair from -229.1 ps (-25.6 ns) to -162.0 ps (-8.5 ns).
# The BUFx4 root had to drive the wire from the south-edge pin and the
# first branches of a 360 um die.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_buffer BUFx8_ASAP7_75t_L -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc pin_latency {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Nets of the tree below a gated clock, through buffers only, so that the
# SRAM stays behind its own clock gate. Dummy loads of the tree builder
# drive nothing.
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {![string match BUF* [[$load getMaster] getName]]} continue
            set output [[$load findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    return $nets
}

# Median latency of the flops on clk
set flop_latencies {}
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
    lappend flop_latencies [get_property $pin arrival_max_rise]
}
set flop_latencies [lsort -real $flop_latencies]
set median_latency [lindex $flop_latencies [expr {[llength $flop_latencies] / 2}]]

# The SRAMs arrive 30 ps ahead of the median, because their read paths are
# the longer side. A wire from a tree node to the SRAM is taken at 0.35 ps
# a micron once repair_clock_nets has buffered it, and the SRAM's own
# buffer at 30 ps.
set sram_target [expr {$median_latency - 30.0}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach {name net} $sram_clocks {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    set best ""
    set best_error 1e18
    foreach node [tree_nets $net] {
        set driver [net_driver $node]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set estimate [expr {[pin_latency $driver] + 30.0 + 0.35 * $distance}]
        set error [expr {abs($estimate - $sram_target)}]
        if {$error < $best_error} {
            set best $node
            set best_error $error
            set best_estimate $estimate
        }
    }

    # The buffer sits just off the macro's pin edge and is legalized with
    # the rest after repair
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set buffer_net [odb::dbNet_create $block sram_clk_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin connect $buffer_net
    set inst_box [$inst getBBox]
    if {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x} {
        set buffer_x [expr {[$inst_box xMin] - [ord::microns_to_dbu 2.0]}]
    } else {
        set buffer_x [expr {[$inst_box xMax] + [ord::microns_to_dbu 0.5]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %-50s from %-28s estimate %.0f ps, target %.0f ps" $name [$best getName] $best_estimate $sram_target]
    incr index
}

# The connections above changed nets that already had estimates
estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Run 12's tree left 1,096 of 1,945 port registers more than 40 ps from the
# mean arrival (109 ps early to 156 ps late). Two rounds of the step below
# left 152, 28 of them beyond the 62.5 ps limit, on placement estimates.
balance_port_registers 40.0
estimate_parasitics -placement
balance_port_registers 40.0
estimate_parasitics -placement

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
# Hold repair may use the RVT delay cells, which the blanket ban on xp sizes
# keeps out elsewhere. With BUFx2 alone, 9,407 buffers left the scan hops
# between the in-flight unit's late branch and its neighbours 188 ps short.
# A scan hop has about 30 ps of clock to QN at FF against 12 ps of SI hold
# and 8 ps of uncertainty, so a margin of 15 ps put a delay cell on nearly
# every hop (7,282 of 11,568 delay cells drove an SI pin). The margin is
# 5 ps, and the global-route stage repairs hold again on routed estimates.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

save_checkpoint 5_cts
estimate_parasitics -placement
report_stage 5_cts
report_clock_skew -digits 1 >> $out_dir/reports/5_cts.rpt
report_clock_pins 62.5 60.0
save_picture 5_cts
