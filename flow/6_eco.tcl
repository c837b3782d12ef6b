# ============================================================================
# 6_eco.tcl  Repair on extracted parasitics, then global route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint $out_dir/6_route.odb ""
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The port budgets count from the clock pin nearest the mean arrival, which
# the SDC picks when it is read. Sign-off reads its SPEF first, so the SPEF
# goes in here before the SDC. In the other order run 23's pick was made on
# ideal wires, and the ECO measured setup at -97.1 ps where sign-off's order
# gave -122.8 ps.
read_spef -corner ss $out_dir/6_route.spef
read_spef -corner ff $out_dir/6_route.spef
read_constraints $root/sdc/flow.sdc
report_stage 6_route_extracted
report_worst_slack -min -digits 1
report_clock_pins 62.5 60.0

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# A threshold-voltage twin has the same footprint and pins, so a cell that
# only changed its flavour keeps its place and its wires
proc instance_state {inst} {
    set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
    return [list $footprint [$inst getLocation] [$inst getOrient]]
}

remove_fillers

set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_signature $net]
}
set insts_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [instance_state $inst]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

# Placement estimates go in after the incremental route has started and
# before the extracted parasitics are read again, so that the nets that
# the ECO changes are estimated from placement while every other net keeps
# its extracted values. Without them the changed nets fell back to wire
# load models (EST-0027), which ASAP7 does not have, and in the other order
# the first edit stopped with EST-0104.
proc estimate_changed_nets {} {
    global out_dir
    estimate_parasitics -placement
    read_spef -corner ss $out_dir/6_route.spef
    read_spef -corner ff $out_dir/6_route.spef
}

# Run 20 left 212 clock pins over 60 ps of slew at TT, every one on a net
# that reaches its registers over 60 to 210 um of wire from a branch or
# leaf buffer. The far sinks get a buffer of their own here, on extracted
# slew. Port registers stay on their nets: in trial D of run 19 such
# buffers made the far_axi_awvalid register later and cost 160 ps at an
# output port.
set port_names {}
foreach inst [port_registers] { lappend port_names [$inst getName] }
buffer_far_clock_sinks 60.0 $port_names
estimate_changed_nets
report_clock_pins 62.5 60.0

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# The ECO changes no clock net above the leaves. Buffers on the routed
# clock tree (far sinks and port-register groups) moved the mean arrival
# by 38 ps and the latest port register to 187 ps from it in the first
# trial of run 19.
move_scan_ends 40.0
estimate_changed_nets

# ----------------------------------------------------------------------------
# Hold buffers on the request and AXI inputs
# ----------------------------------------------------------------------------

# Earlier stages repaired input hold against a reference pin picked on
# other wires. In run 23 two HB4 cells on far_axi_rdata[128] added 410 ps
# at SS, and one on near_axi_awready also fed a clock-gate enable, which
# then missed setup by 122.8 ps. The hold cells between these inputs and
# their first gate become plain SLVT buffers, and the hold repair below
# puts back only what the extracted view needs, on the loads that miss
# hold. A swap keeps every net, where removing the buffers stopped the
# incremental router with GRT-0703.
proc input_hold_buffers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![regexp {^(host_|near_|far_)} [$bterm getName]]} continue
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(HB|BUF)} $master]} continue
                if {[string match HB* $master]} { lappend found $inst }
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set input_holds [input_hold_buffers]
set plain_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0]
foreach inst $input_holds { replace_cell [get_cells [$inst getName]] $plain_buffer }
estimate_changed_nets
puts "ECO: [llength $input_holds] hold cells on the request and AXI inputs made plain buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Setup and slew by threshold voltage
# ----------------------------------------------------------------------------

# Setup is repaired by flavour swaps alone, which leave every wire in
# place. In trial C of run 19 the repair sized and buffered on placement
# estimates, and the rerouted nets came out up to four times their
# estimate (257 um of M2 and M3 for 37 pins within 55 x 12 um), so setup
# went from -91.8 to -273.3 ps.
#
# The repair swapped clock buffers and unit gates too, on the clock paths
# of clock-gate enables. In the third trial of run 21 that made the whole
# in-flight tree 84.8 ps earlier and left 45 port registers beyond 62.5 ps,
# so the clock network keeps its cells here. Registers keep their flavour
# as well, since the repair estimates every net of a swapped cell from
# placement, the clock net of a register too. Every net takes its
# extracted values back afterwards.
proc clock_network_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set queue {}
    foreach name {clk ahb_hclk} { lappend queue [[$block findBTerm $name] getNet] }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
            lappend cells [get_cells [$inst getName]]
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $cells
}

set clock_cells [clock_network_cells]
set clock_names [dict create]
foreach cell $clock_cells { dict set clock_names [get_full_name $cell] 1 }
set registers [all_registers]
puts "ECO: [llength $clock_cells] clock network cells and [llength $registers] registers kept out of the setup repair"
set_dont_touch $clock_cells
set_dont_touch $registers

# Inside the repair a swapped cell's nets are estimated from placement,
# which read -20.9 ps where the extraction reads -91.8 ps on run 20's
# route, so one repair ended at -11.1 ps by its own reckoning and at
# -65.3 ps on the extracted wires. The repair therefore runs again from
# the extracted view until a round gains less than a picosecond.
set best_slack [sta::format_time [sta::worst_slack_cmd max] 3]
for {set round 1} {$round <= 6} {incr round} {
    repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -max_iterations 1500 \
        -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_size_down
    estimate_changed_nets
    set slack [sta::format_time [sta::worst_slack_cmd max] 3]
    puts "ECO: flavour round $round, worst setup slack $slack ps on extracted wires"
    if {$slack >= 0.0 || $slack < $best_slack + 1.0} break
    set best_slack $slack
}
unset_dont_touch $registers
report_tns -digits 1

# The driver of every net over its slew limit takes its SLVT twin
proc slew_violators {} {
    global out_dir
    set file $out_dir/reports/6_eco_slew.rpt
    report_check_types -max_slew -violators -digits 1 > $file
    set pins {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return [lsort -unique $pins]
}

set swapped [dict create]
set violators [slew_violators]
foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "ECO: slew report names $name, which is not a pin" }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[dict exists $clock_names [get_full_name $cell]]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} continue
    replace_cell $cell [lindex $twin 0]
    dict set swapped [get_full_name $cell] 1
}
estimate_changed_nets
puts "ECO: [llength $violators] pins over their slew limit, [dict size $swapped] drivers to SLVT, [llength [slew_violators]] pins over after"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

repair_hold 10
unset_dont_touch $clock_cells
estimate_changed_nets
report_clock_pins 62.5 60.0

# Only new and resized cells may move during legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [instance_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# A net whose pins changed or whose cells moved is routed again from scratch
set changed_insts 0
set flavour_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [instance_state $inst]} {
        incr changed_insts
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr flavour_swaps
    }
}
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict get $insts_before [$inst getName]] ne [instance_state $inst]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $changed_insts cells new, resized or moved, $flavour_swaps flavour swaps, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $out_dir/reports/6_eco_congestion.rpt

# The detailed route of the repaired nets is a stage of its own, because it
# needs about as much memory as the first detailed route
global_connect
save_checkpoint 6_eco_grt
report_stage 6_eco_grt
report_worst_slack -min -digits 1
