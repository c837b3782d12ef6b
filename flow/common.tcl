# ============================================================================
# common.tcl  Libraries, corners and checkpoints for every stage
# ============================================================================

set design    lme_slice
set root      [file normalize [file join [file dirname [info script]] ..]]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set out_dir   [expr {[info exists ::env(FLOW_OUT)] ? [file normalize $::env(FLOW_OUT)] : "$root/build/flow"}]
file mkdir $out_dir $out_dir/reports $out_dir/logs

# Pictures are drawn without a display
if {![info exists ::env(QT_QPA_PLATFORM)]} { set ::env(QT_QPA_PLATFORM) offscreen }

# ----------------------------------------------------------------------------
# Threshold flavours and libraries
# ----------------------------------------------------------------------------

# LVT is named first, so flops, clock buffers, ties and fill come from it
set vt_tags   {L R SL}
set vt_names  {LVT RVT SLVT}

proc corner_libs {corner} {
    global lib_dir vt_tags vt_names
    set libs {}
    foreach tag $vt_tags name $vt_names {
        lappend libs $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    return $libs
}

set ss_libs   [corner_libs SS]
set ff_libs   [corner_libs FF]
set flop_lib  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The SRAM views are typical only, and both corners read them
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $platform/lef/$master.lef
}

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and the xp sizes are kept out for
# routability as the platform does
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set clock_gate_cell  ICGx1_ASAP7_75t_R
set scan_flop_cell   SDFHx1_ASAP7_75t_L
set tie_low_cell     TIELOx1_ASAP7_75t_L
set tie_high_cell    TIEHIx1_ASAP7_75t_L
set tap_cell         TAPCELL_ASAP7_75t_L
set site_name        asap7sc7p5t

# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs ss_libs ff_libs macro_libs platform
    source $platform/liberty_suppressions.tcl
    suppress_message STA 1111
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners ss ff
    foreach lib [concat $ss_libs $macro_libs] { read_liberty -corner ss $lib }
    foreach lib [concat $ff_libs $macro_libs] { read_liberty -corner ff $lib }
}

proc set_parasitic_estimates {} {
    global platform
    source $platform/setRC.tcl

    # M8 and M9 carry only the mesh, but the grid tools stop (PSM-0021)
    # unless they have a resistance
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # Clock nets are routed on M5 and above, which the platform's average
    # of 51 ohm/um overstates
    set_wire_rc -clock -layer M5
}

proc load_checkpoint {odb sdc} {
    global dont_use
    read_libraries
    read_db $odb
    set_dont_use $dont_use
    set_parasitic_estimates
    if {$sdc ne ""} { read_constraints $sdc }
    set_thread_count 8
}

proc save_checkpoint {stage} {
    global out_dir
    write_db $out_dir/$stage.odb
}

proc report_stage {stage} {
    global out_dir
    set file $out_dir/reports/$stage.rpt
    report_tns -digits 1 > $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
    set handle [open $file]
    puts "$stage: [join [lrange [split [read $handle] \n] 0 4] {, }]"
    close $handle
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's technology file gives the cuts no resistance, so they take the
# platform's values. Extraction reorders the wires of every net and loses
# some of them, so a database is never written after it.
proc extract_routed {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Shift mode times the crossings between the two clocks for hold, which the
# flow constraints leave out for the functional modes. Once the fabric tree
# has been delayed to meet the main tree they are put back for the repair.
# The test pins' hold multicycle would count in ahb_hclk periods into the
# fabric domain (-26 ns), so that hold stays out.
proc repair_hold {margin} {
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
    unset_path_exceptions -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_ports {scan_en test_mode rst_n}] -to [get_clocks ahb_hclk]

    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent 40
    set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

# The tree builder leaves some branch buffers at their H-tree points, up to
# 85 um from the registers they drive, and in run 12 that gave 360 clock
# pins over the 60 ps slew limit at typical (up to 252 ps). On a clock net
# whose slowest sink is over the limit, the sinks more than 20 um from the
# driver get a buffer at the middle of each group of them, since the long
# wire sets the slew at every corner. Slew is read at the slowest corner
# loaded, which is never faster than typical. Registers named in keep stay
# on their net.
proc buffer_far_clock_sinks {slew_limit {keep {}}} {
    set block [ord::get_db_block]
    set near_limit [ord::microns_to_dbu 20.0]
    set group_span [ord::microns_to_dbu 24.0]
    set kept [dict create]
    foreach name $keep { dict set kept $name 1 }

    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![leaf_clock_net $net]} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set slew [get_property [get_pins [iterm_name $iterm]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst > $slew_limit} { lappend slow_nets $net }
    }

    set buffers 0
    foreach net $slow_nets {
        lassign [[clock_net_driver $net] getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[dict exists $kept [[$iterm getInst] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $near_limit} { lappend far [list $iterm $x $y $distance] }
        }

        # Groups grow from the sink farthest from the driver
        set far [lsort -real -decreasing -index 3 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set group {}
            set rest {}
            set sum_x 0
            set sum_y 0
            foreach sink $far {
                lassign $sink iterm x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} {
                    lappend group [get_pins [iterm_name $iterm]]
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                } else {
                    lappend rest $sink
                }
            }
            set far $rest
            set count [llength $group]
            set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $group \
                -location $location -buffer_name clkbuf_far -net_name clknet_far]
            set buffer [$block findInst [get_full_name $buffer]]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr buffers
        }
    }
    puts "Clock leaf nets over $slew_limit ps: [llength $slow_nets], buffers added for far sinks: $buffers"
}

# A leaf net drives register clock pins only. A buffer on a trunk or ahead
# of a clock gate delays a whole unit, as the first ECO trial of run 19
# showed (64 to 116 ps on the in-flight and scheduler trunks).
proc leaf_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(SDFH|DFF|DLL)} [$master getName]]} { return 0 }
    }
    return 1
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that an input port reaches or that reach an output port through
# logic alone, on the interfaces timed against clk. Every mode times the
# scan ports too, and the sign-off command counts the chain ends (1,926
# port registers in run 18). The tree stage balances without them: with
# them, trial F of run 19 took 21 delay buffers out instead of 12 and its
# global-route repair ended at -61.9 ps against +10.1 ps.
proc port_registers {{scan 1}} {
    set block [ord::get_db_block]
    set registers [dict create]
    set prefixes [expr {$scan ? {^(host_|near_|far_|bist_|scan_in|scan_out|rst_n$)} : {^(host_|near_|far_|bist_)}}]
    foreach bterm [$block getBTerms] {
        if {![regexp $prefixes [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]

        # rst_n counts only up to the reset synchronizer's flops. Past the
        # scan bypass multiplexer it is the domain's synchronous reset, a
        # path that case analysis turns off in func and mbist.
        set through_buffers [expr {[$bterm getName] eq "rst_n"}]
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                set direction [[$iterm getMTerm] getIoType]
                if {$forward ? $direction ne "INPUT" : $direction ne "OUTPUT"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[string match ICG* [$master getName]]} continue
                    if {$scan ? [clock_root [[$inst findITerm CLK] getNet]] eq "clk" : [[$iterm getMTerm] getName] ne "SI"} {
                        dict set registers [$inst getName] $inst
                    }
                    continue
                }
                if {$through_buffers && ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
                foreach next [$inst getITerms] {
                    set next_net [$next getNet]
                    if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND}} continue
                    set next_direction [[$next getMTerm] getIoType]
                    if {$forward ? $next_direction eq "OUTPUT" : $next_direction eq "INPUT"} {
                        lappend queue $next_net
                    }
                }
            }
        }
    }
    return [dict values $registers]
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Instances on the clock path above a register, nearest first
proc clock_ancestors {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [clock_net_driver $net]
        if {$driver eq ""} break
        set parent [$driver getInst]
        lappend path $parent
        set iterm [$parent findITerm A]
        if {$iterm eq "NULL"} { set iterm [$parent findITerm CLK] }
        if {$iterm eq "NULL"} break
    }
    return $path
}

proc load_count {inst} {
    set output [[$inst findITerm Y] getNet]
    return [expr {[llength [$output getITerms]] - 1}]
}

# A buffer taken out of the tree. An empty or unmatched list would strip
# every buffer of the design, the clock tree too, so exactly one is named.
proc remove_one_buffer {inst} {
    set cells [get_cells [$inst getName]]
    if {[llength $cells] != 1} { error "buffer [$inst getName] not found" }
    rsz::remove_buffers_cmd $cells
}

# Port budgets count from the mean clock arrival at the registers, and the
# registers on port paths must stand within 62.5 ps of it. The tree builder
# balances a gated tree by a chain of delay buffers ahead of its gate, and in
# run 12 the chain ahead of the S0 fine gate left the host request registers
# 150 ps late while other port registers came up to 150 ps early. A late
# group loses buffers from the lowest delay chain above it, as far as its
# earliest port register allows, and an early group on one leaf net gets a
# chain of buffers of its own. With remove set to 0 only buffers are added.
proc balance_port_registers {window {remove 1}} {
    set block [ord::get_db_block]
    set clock_pins [all_registers -edge_triggered -clock clk -clock_pins]
    set sum 0.0
    foreach pin $clock_pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$sum / [llength $clock_pins]}]

    set registers [port_registers 0]
    set deviation [dict create]
    set ancestors [dict create]
    set below [dict create]
    set outside 0
    foreach inst $registers {
        set name [$inst getName]
        dict set deviation $name [expr {[clock_arrival $inst] - $mean}]
        if {abs([dict get $deviation $name]) > $window} { incr outside }
        set path {}
        foreach parent [clock_ancestors $inst] {
            if {![string match delaybuf_* [$parent getName]]} continue
            lappend path $parent
            dict lappend below [$parent getName] $name
        }
        dict set ancestors $name $path
    }
    set values [dict values $deviation]
    puts [format "Port registers: %d, mean arrival %.1f ps, %.1f to %.1f ps from it, %d beyond %.0f ps" [llength $registers] \
        $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside $window]

    # A delay buffer goes only while every port register below it stays
    # inside the window
    set removed [dict create]
    set late {}
    foreach name [dict keys $deviation] { lappend late [list $name [dict get $deviation $name]] }
    foreach item [lsort -real -decreasing -index 1 $late] {
        if {!$remove} break
        set name [lindex $item 0]
        foreach parent [dict get $ancestors $name] {
            if {[dict get $deviation $name] <= $window / 2.0} break
            set parent_name [$parent getName]
            if {[dict exists $removed $parent_name]} continue
            set step [expr {[get_property [get_pins $parent_name/Y] arrival_max_rise] - [get_property [get_pins $parent_name/A] arrival_max_rise]}]
            set lowest 1e9
            foreach member [dict get $below $parent_name] { set lowest [expr {min($lowest, [dict get $deviation $member])}] }
            if {$lowest - $step < -$window / 2.0} continue
            dict set removed $parent_name $step
            foreach member [dict get $below $parent_name] { dict set deviation $member [expr {[dict get $deviation $member] - $step}] }
        }
    }
    foreach parent_name [dict keys $removed] { remove_one_buffer [$block findInst $parent_name] }

    # Early registers by leaf net, with the deviations left after the above
    set early [dict create]
    foreach inst $registers {
        set value [dict get $deviation [$inst getName]]
        if {$value < -$window} {
            dict lappend early [[[$inst findITerm CLK] getNet] getName] [list $inst $value]
        }
    }

    set added 0
    dict for {net_name members} $early {
        set deviations {}
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member inst deviation
            lappend deviations $deviation
            lappend pins [get_pins [$inst getName]/CLK]
            lassign [[$inst findITerm CLK] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set low [tcl::mathfunc::min {*}$deviations]
        set high [tcl::mathfunc::max {*}$deviations]
        set shift [expr {min(-($low + $high) / 2.0, $window - $high)}]
        set count [expr {int($shift / 25.0 + 0.5)}]
        if {$count < 1} continue
        set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
        for {set index 0} {$index < $count} {incr index} {
            set net [get_nets -of_objects [lindex $pins 0]]
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
                -location $location -buffer_name clkbuf_port -net_name clknet_port]
            set buffer [$block findInst [get_full_name $buffer]]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
        }
        incr added $count
    }
    puts "Port registers: [dict size $removed] delay buffers taken out, $added buffers added ahead of early groups"
}

# Spread of the port registers about the mean arrival, and clock pins over
# the slew limit at the slowest corner loaded
proc report_clock_pins {window slew_limit} {
    set clock_pins [all_registers -edge_triggered -clock clk -clock_pins]
    set sum 0.0
    set slow 0
    foreach pin $clock_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        if {[get_property $pin slew_max] > $slew_limit} { incr slow }
    }
    set mean [expr {$sum / [llength $clock_pins]}]
    set deviations {}
    set outside 0
    foreach inst [port_registers] {
        set deviation [expr {[clock_arrival $inst] - $mean}]
        lappend deviations $deviation
        if {abs($deviation) > $window} { incr outside }
    }
    puts [format "Clock pins: %d port registers %.1f to %.1f ps from the mean of %.1f ps, %d beyond %.1f ps; %d of %d clock pins over %.0f ps of slew" \
        [llength $deviations] [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations] $mean $outside $window \
        $slow [llength $clock_pins] $slew_limit]
}

# Pictures are drawn by the GUI, which runs the script given to gui::show
# and returns, so nothing else waits on it
proc save_picture {name {view placement}} {
    global out_dir
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set script {
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Misc/Instances/Pins" visible true
        gui::set_display_controls "Misc/Detailed view" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
    }
    if {$view eq "congestion"} {
        append script {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \n
    }
    append script "gui::fit\n"
    append script "save_image -resolution [expr {$width / 2000.0}] $out_dir/reports/$name.png\n"
    gui::show $script false
}

# Clock port that a clock net descends from, through gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 96 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# The load on a net that starts the scan path to the next chain element,
# through buffers and hold cells only, and the element it reaches: a scan
# flop's SI, a lockup latch's D or the scan_out port
proc scan_entry {net {dedicated 0}} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list $bterm $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set found [scan_follow $iterm 0 $dedicated]
        if {$found ne ""} { return [list $iterm $found] }
    }
    return ""
}

# With dedicated set, a buffer on the path must drive nothing else, so that
# moving the path's first load moves no functional load with it
proc scan_follow {iterm depth dedicated} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} { return [expr {$pin eq "SI" ? $inst : ""}] }
    if {[string match DLL* $master]} { return [expr {$pin eq "D" ? $inst : ""}] }
    if {$depth > 12 || ![regexp {^(BUF|HB)} $master]} { return "" }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return "" }
    if {$dedicated && [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} { return "" }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return $bterm }
    }
    foreach next [$net getITerms] {
        if {[[$next getMTerm] getIoType] ne "INPUT"} continue
        set found [scan_follow $next [expr {$depth + 1}] $dedicated]
        if {$found ne ""} { return $found }
    }
    return ""
}

# Elements of one chain in shift order, each a flop or a lockup latch
proc scan_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        set entry [scan_entry $net]
        if {$entry eq ""} { error "scan chain $chain breaks after [llength $elements] elements" }
        set element [lindex $entry 1]
        if {[string match scan_out* [$element getName]]} break
        lappend elements $element
        set output [$element findITerm [expr {[$element findITerm QN] ne "NULL" ? "QN" : "Q"}]]
        set net [$output getNet]
    }
    return $elements
}

proc scan_output_net {inst} { return [[$inst findITerm QN] getNet] }
proc scan_input_net {inst} { return [[$inst findITerm SI] getNet] }

# Pins move through the timer's own edit commands, so that the parasitics
# of both nets are estimated again. Moved with odb calls, the next repair
# stopped with EST-0104.
proc timer_net {net} {
    foreach iterm [$net getITerms] {
        return [get_nets -of_objects [get_pins [iterm_name $iterm]]]
    }
    foreach bterm [$net getBTerms] {
        return [get_nets -of_objects [get_ports [$bterm getName]]]
    }
    error "net [$net getName] has no pin"
}

proc move_terminal {iterm net} {
    set pin [get_pins [iterm_name $iterm]]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [timer_net $net] $pin
}

# Every port of the main clock is timed from the mean arrival, scan_in and
# scan_out too, so the first and last flop of a chain are port registers.
# The stitch orders chains by location before the tree exists, and in run
# 18 chain 7 ended on the compare register of location macro L[0][0], whose
# clock came 159 ps after the mean. A chain end more than the window from
# the mean changes place with the flop nearest the mean among the twelve
# next to it in the chain, which stands a few microns away. A register of
# an SRAM wrapper (collar, compare, BIST stage) never ends a chain: these
# sit at the macro pin edges on long leaves of the directory register
# tree, and the collar compare register of L[0][0] stood 3 ps from the
# mean after the tree of run 19's trial F, on placement estimates, and
# 159 ps late on run 18's extracted route. Nor does a synchronizer's first
# stage, whose output must reach its second stage alone.
proc move_scan_ends {window} {
    set clock_pins [all_registers -edge_triggered -clock clk -clock_pins]
    set sum 0.0
    foreach pin $clock_pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$sum / [llength $clock_pins]}]
    set moved 0
    for {set chain 0} {$chain < 16} {incr chain} {
        foreach end {tail head} {
            set elements [scan_chain $chain]
            set count [llength $elements]
            set end_index [expr {$end eq "tail" ? $count - 1 : 0}]
            set end_inst [lindex $elements $end_index]
            if {![string match SDFH* [[$end_inst getMaster] getName]]} continue
            if {[clock_root [[$end_inst findITerm CLK] getNet]] ne "clk"} continue
            set end_deviation [expr {[clock_arrival $end_inst] - $mean}]
            set collar [regexp {\.u_(loc|tag|ram)\.} [$end_inst getName]]
            if {abs($end_deviation) <= $window && !$collar} continue

            set limit [expr {$collar ? $window : abs($end_deviation) - 10.0}]
            set candidates {}
            for {set step 1} {$step <= 12} {incr step} {
                set index [expr {$end eq "tail" ? $end_index - $step : $end_index + $step}]
                set candidate [lindex $elements $index]
                if {$candidate eq "" || ![string match SDFH* [[$candidate getMaster] getName]]} break
                if {[clock_root [[$candidate findITerm CLK] getNet]] ne "clk"} break
                if {[regexp {\.u_(loc|tag|ram)\.|sync_meta_q} [$candidate getName]]} continue
                set deviation [expr {[clock_arrival $candidate] - $mean}]
                if {abs($deviation) < $limit} { lappend candidates [list $index $deviation [expr {abs($deviation)}]] }
            }

            # The nearest flop to the mean whose scan path has buffers of its own
            set out_entry [lindex [scan_entry [scan_output_net $end_inst] 1] 0]
            set flop ""
            foreach candidate [lsort -real -index 2 $candidates] {
                lassign $candidate index deviation
                set next_entry [lindex [scan_entry [scan_output_net [lindex $elements $index]] 1] 0]
                if {$next_entry eq "" || $out_entry eq "" || [string match *dbBTerm* $next_entry$out_entry]} continue
                set flop [lindex $elements $index]
                set best_deviation $deviation
                break
            }
            if {$flop eq ""} {
                puts "Scan chain $chain $end: [$end_inst getName] kept, no flop near it has a scan path of its own"
                continue
            }
            set flop_in [scan_input_net $flop]
            if {$end eq "tail"} {
                move_terminal $next_entry $flop_in
                move_terminal [$flop findITerm SI] [scan_output_net $end_inst]
                move_terminal $out_entry [scan_output_net $flop]
            } else {
                set head_in [scan_input_net $end_inst]
                move_terminal $next_entry $flop_in
                move_terminal [$flop findITerm SI] $head_in
                move_terminal [$end_inst findITerm SI] [scan_output_net $flop]
            }
            if {[llength [scan_chain $chain]] != $count} { error "scan chain $chain lost elements at its $end" }
            puts [format "Scan chain %d %s: %s (%+.1f ps) for %s (%+.1f ps)" $chain $end \
                [$flop getName] $best_deviation [$end_inst getName] $end_deviation]
            incr moved
        }
    }
    puts "Scan chain ends moved: $moved"
}
