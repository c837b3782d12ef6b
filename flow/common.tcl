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
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
