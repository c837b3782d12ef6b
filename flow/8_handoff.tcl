# ============================================================================
# 8_handoff.tcl  Hand-off views from the final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view    $::env(VIEW)
set handoff [expr {[info exists ::env(HANDOFF_OUT)] ? [file normalize $::env(HANDOFF_OUT)] : "$root/build/handoff"}]
file mkdir $handoff

set views {physical func mbist shift ss ff check_views check_func check_mbist check_shift}
if {$view ni $views} { error "VIEW must be one of $views, not $view" }
if {![string match check_* $view]} {
    foreach file [list $out_dir/7_final.odb $out_dir/7_final.spef $out_dir/7_final.v $out_dir/7_final.gds] {
        if {![file readable $file]} { error "cannot read $file" }
    }
}

# ----------------------------------------------------------------------------
# Ports and slack
# ----------------------------------------------------------------------------

# Port declarations of the netlist's module, by name
proc netlist_ports {netlist} {
    set ports [dict create]
    set input [open $netlist]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            dict set ports $name [string trim "$direction $range$name"]
        } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
            break
        }
    }
    close $input
    if {![dict size $ports]} { error "no port declarations in $netlist" }
    return $ports
}

# Worst slack in ps over the corners loaded, of all paths and of the paths
# from the inputs and to the outputs
proc slack_figures {} {
    set figures [list \
        setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
    foreach {name side ends} {input_setup max from input_hold min from output_setup max to output_hold min to} {
        set ports [expr {$ends eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
        set paths [find_timing_paths -$ends $ports -path_delay $side -sort_by_slack -group_path_count 1]
        if {![llength $paths]} { error "no $side path $ends the ports" }
        lappend figures $name [format %.1f [get_property [lindex $paths 0] slack]]
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Abstract, layout, netlist and parasitics
# ----------------------------------------------------------------------------

if {$view eq "physical"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_db $out_dir/7_final.odb
    set_thread_count 4
    write_abstract_lef -bloat_occupied_layers $handoff/lme_slice.lef.raw

    # The abstract obstructs every occupied layer, implants included. Only
    # M1 to M7 stay obstructed. M8 and M9 hold the supply mesh, which the
    # chip grid joins at the M9 pins from above.
    set input [open $handoff/lme_slice.lef.raw]
    set output [open $handoff/lme_slice.lef w]
    set in_obs 0
    set keep 1
    set kept {}
    while {[gets $input line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [lindex $words 0] eq "END"} {
            set in_obs 0
            set keep 1
        } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
            set keep [regexp {^M[1-7]$} [lindex $words 1]]
            if {$keep} { lappend kept [lindex $words 1] }
        }
        if {$keep} { puts $output $line }
    }
    close $input
    close $output
    file delete $handoff/lme_slice.lef.raw
    if {[llength $kept] != 7} { error "abstract obstructs [join $kept {, }], not M1 to M7" }

    file copy -force $out_dir/7_final.gds  $handoff/lme_slice.gds
    file copy -force $out_dir/7_final.v    $handoff/lme_slice.v
    file copy -force $out_dir/7_final.spef $handoff/lme_slice.spef
    puts "Hand-off physical: lme_slice.lef, lme_slice.gds, lme_slice.v, lme_slice.spef"
}

# ----------------------------------------------------------------------------
# Constraints of one mode with resolved port delays
# ----------------------------------------------------------------------------

if {$view in {func mbist shift}} {
    read_libraries
    read_db $out_dir/7_final.odb
    set_thread_count 4
    read_spef -corner ss $out_dir/7_final.spef
    read_spef -corner ff $out_dir/7_final.spef

    # The committed SDC places the port delays on the register nearest
    # the mean clock arrival, measured here at both corners. write_sdc
    # keeps that register as a reference pin with plain numbers.
    set ::clock_tree_built 1
    read_sdc $root/sdc/$view.sdc
    write_sdc -no_timestamp $handoff/$view.sdc.raw

    set references {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        lappend references [format "#   %-9s %s, mean arrival %.1f ps at SS and %.1f ps at FF" \
            $clock $pin [mean_clock_arrival $clock ss] [mean_clock_arrival $clock ff]]
    }
    if {![llength $references]} { error "no port delay has a reference pin in $view" }

    set figures [slack_figures]
    set output [open $handoff/$view.sdc w]
    puts $output [string repeat # 79]
    puts $output "# $view.sdc  Hand-off constraints of lme_slice, $view mode"
    puts $output [string repeat # 79]
    puts $output "# Written by flow/8_handoff.tcl from sdc/$view.sdc on the final database"
    puts $output "# and its SPEF at SS and FF. Port delays count from these clock pins:"
    puts $output [join $references \n]
    puts $output "# Slack in ps when written: $figures"
    set input [open $handoff/$view.sdc.raw]
    puts -nonewline $output [read $input]
    close $input
    close $output
    file delete $handoff/$view.sdc.raw

    set input [open $handoff/$view.sdc]
    set text [read $input]
    close $input
    if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]} {
        error "$view.sdc still calls the clock arrival helper"
    }
    puts "Hand-off SDC $view: [llength [split $text \n]] lines, $figures"
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$view in {ss ff}} {
    source $platform/liberty_suppressions.tcl
    suppress_message STA 1111
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [corner_libs [string toupper $view]] $macro_libs] { read_liberty $lib }
    read_db $out_dir/7_final.odb
    set_thread_count 4
    read_spef $out_dir/7_final.spef

    # write_timing_model counts an input's driving cell into every arc,
    # the clock ports' too, and the chip brings its own driver. The
    # functional constraints are read without set_driving_cell.
    if {![file readable $handoff/func.sdc]} { error "cannot read $handoff/func.sdc" }
    set input [open $handoff/func.sdc]
    set output [open $handoff/func_$view.undriven.sdc w]
    while {[gets $input line] >= 0} {
        if {![string match set_driving_cell* $line]} { puts $output $line }
    }
    close $input
    close $output
    read_sdc $handoff/func_$view.undriven.sdc
    file delete $handoff/func_$view.undriven.sdc

    write_timing_model -library_name lme_slice_$view $handoff/lme_slice_$view.lib
    puts "Hand-off Liberty [string toupper $view]: lme_slice_$view.lib"
}

# ----------------------------------------------------------------------------
# Read-back of the abstract and the timing models
# ----------------------------------------------------------------------------

if {$view eq "check_views"} {
    set ports [netlist_ports $handoff/lme_slice.v]

    read_lef $tech_lef
    read_lef $handoff/lme_slice.lef
    define_corners ss ff
    read_liberty -corner ss $handoff/lme_slice_ss.lib
    read_liberty -corner ff $handoff/lme_slice_ff.lib

    # Tiny top with every port of the block on a port of its own
    file mkdir $handoff/readback
    set top [open $handoff/readback/lme_slice_top.v w]
    puts $top "module lme_slice_top ([join [dict keys $ports] {, }]);"
    dict for {name declaration} $ports { puts $top "  $declaration;" }
    puts $top "  lme_slice u_slice ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $handoff/readback/lme_slice_top.v
    link_design lme_slice_top

    set bits {}
    dict for {name declaration} $ports {
        if {[regexp {\[(\d+):(\d+)\]} $declaration -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
        } else {
            lappend bits $name
        }
    }

    # Abstract
    #                  prefix      edge
    set planned_edges {
                       host_       west
                       near_       north
                       far_        east
                       ahb_        south
                       scan_       south
                       bist_       south
                       test_mode   south
                       clk         south
                       rst_n       south
    }
    set master [[ord::get_db] findMaster lme_slice]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} { error "lme_slice.lef holds no block lme_slice" }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set counts [dict create west 0 north 0 east 0 south 0]
    set signals {}
    set supplies {}
    set misplaced {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { dict set supplies $name [[$box getTechLayer] getName] 1 }
            }
            continue
        }
        lappend signals $name
        set edges {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] == 0}                    { lappend edges west }
                if {[$box xMax] == [$master getWidth]}   { lappend edges east }
                if {[$box yMin] == 0}                    { lappend edges south }
                if {[$box yMax] == [$master getHeight]}  { lappend edges north }
            }
        }
        set edges [lsort -unique $edges]
        set planned ""
        foreach {prefix edge} $planned_edges {
            if {[string match $prefix* $name]} { set planned $edge }
        }
        if {$edges ne [list $planned]} {
            lappend misplaced "$name on [expr {[llength $edges] ? [join $edges /] : {no edge}}], planned $planned"
        } else {
            dict incr counts $planned
        }
    }
    if {[lsort $signals] ne [lsort $bits]} { error "LEF pins differ from the ports of lme_slice.v" }
    if {[llength $misplaced]} { error "[llength $misplaced] LEF pins off their planned edge: [join [lrange $misplaced 0 4] {; }]" }
    if {[lsort [dict keys $supplies]] ne {VDD VSS}} { error "LEF supply pins are [dict keys $supplies], not VDD and VSS" }
    dict for {name layers} $supplies {
        if {[dict keys $layers] ne {M9}} { error "$name has shapes on [dict keys $layers], not M9 alone" }
    }
    set obstructed {}
    foreach box [$master getObstructions] { lappend obstructed [[$box getTechLayer] getName] }
    set obstructed [lsort -dictionary -unique $obstructed]
    if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} { error "LEF obstructions on $obstructed, not M1 to M7" }
    puts [format "Read-back LEF: lme_slice %.3f x %.3f um, %d signal pins as in lme_slice.v on their planned edges (west %d, north %d, east %d, south %d), VDD and VSS on M9, obstructions on M1 to M7" \
        $width $height [llength $signals] {*}[dict values $counts]]

    # Timing models, linked in the top through the slow one
    set instance [get_cells u_slice]
    set liberty [get_full_name [get_property $instance liberty_cell]]
    set abstract [[[[ord::get_db_block] findInst u_slice] getMaster] getLib]
    if {$liberty ne "lme_slice_ss/lme_slice" || [$abstract getName] ne "lme_slice"} {
        error "u_slice links $liberty and the abstract of [$abstract getName]"
    }
    set connected 0
    foreach pin [get_pins -of_objects $instance] {
        if {[llength [get_nets -quiet -of_objects $pin]]} { incr connected }
    }
    if {$connected != [llength $bits]} { error "$connected of [llength $bits] pins of u_slice connected in the top" }
    foreach corner {ss ff} {
        set cell [get_lib_cells lme_slice_$corner/lme_slice]
        if {![llength $cell]} { error "lme_slice_$corner.lib holds no cell lme_slice" }
        set names [dict create]
        foreach pin [get_lib_pins lme_slice_$corner/lme_slice/*] { dict set names [get_name $pin] 1 }
        set missing {}
        foreach bit $bits {
            if {![dict exists $names $bit]} { lappend missing $bit }
        }
        if {[llength $missing]} { error "lme_slice_$corner.lib lacks [llength $missing] ports, [lrange $missing 0 4]" }
        set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
        if {!$arcs} { error "lme_slice_$corner.lib has no timing arcs" }
        puts "Read-back Liberty [string toupper $corner]: lme_slice_$corner/lme_slice with the [llength $bits] ports of lme_slice.v, $arcs timing arc sets"
    }
    puts "Read-back top: lme_slice_top links u_slice from lme_slice.lef and lme_slice_ss.lib, [llength $bits] pins connected"
}

# ----------------------------------------------------------------------------
# Read-back of the netlist, parasitics and one mode's constraints
# ----------------------------------------------------------------------------

if {$view in {check_func check_mbist check_shift}} {
    set mode [string range $view 6 end]
    read_libraries
    read_verilog $handoff/lme_slice.v
    link_design lme_slice
    set_thread_count 4
    set instances [llength [get_cells *]]
    set ports [llength [get_ports *]]
    puts "Read-back netlist: lme_slice.v links lme_slice with $instances instances and $ports ports"

    read_spef -corner ss $handoff/lme_slice.spef
    read_spef -corner ff $handoff/lme_slice.spef
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n((?:\s+\S+\n)*)} $report -> count names]} {
        error "no parasitic annotation report: $report"
    }
    set listed [expr {$count ? " ([join [lrange $names 0 4] {, }])" : ""}]
    puts "Read-back SPEF: lme_slice.spef at SS and FF, $count unannotated drivers$listed"

    set written {}
    set input [open $handoff/$mode.sdc]
    while {[gets $input line] >= 0} {
        regexp {^# Slack in ps when written: (.*)$} $line -> written
    }
    close $input
    if {![llength $written]} { error "$mode.sdc has no slack line" }

    read_sdc $handoff/$mode.sdc
    if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} { error "the clock arrival helper was loaded" }

    # Written again, the constraints as read must match the hand-off file,
    # comments aside. write_sdc lists the derates of library cells in a
    # different order in every session, so the lines are compared sorted.
    file mkdir $handoff/readback
    write_sdc -no_timestamp $handoff/readback/$mode.sdc
    set bodies {}
    foreach file [list $handoff/$mode.sdc $handoff/readback/$mode.sdc] {
        set input [open $file]
        lappend bodies [lsort [lsearch -all -inline -not -regexp [split [read $input] \n] {^#}]]
        close $input
    }
    lassign $bodies written_body read_body
    if {$written_body ne $read_body} {
        set line 0
        while {[lindex $written_body $line] eq [lindex $read_body $line]} { incr line }
        error "$mode.sdc reads back differently: [lindex $written_body $line] written, [lindex $read_body $line] read"
    }

    set measured [slack_figures]
    set differ {}
    dict for {name value} $written {
        if {abs([dict get $measured $name] - $value) > 0.05} { lappend differ "$name [dict get $measured $name] against $value" }
    }
    if {[llength $differ]} { error "$mode.sdc times differently from sdc/$mode.sdc: [join $differ {, }]" }
    puts "Read-back SDC $mode: $mode.sdc read without the helper, [llength $read_body] constraint lines written back unchanged, slack as written ($measured)"
}
