# ============================================================================
# 6_drc_fix.tcl  Router markers cleared on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint $out_dir/6_eco.odb $root/sdc/flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

# Each marker of a router report as {type layer x1 y1 x2 y2 nets}, in um
proc read_markers {file} {
    set markers {}
    if {![file exists $file]} { error "DRC fix: the router wrote no report $file" }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $name }
        } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list [string trim $type] $layer $x1 $y1 $x2 $y2 [lsort -unique $nets]]
        }
    }
    close $handle
    return $markers
}

# The checker works in tiles of seven global-route cells, and a whole-die
# check also reports markers along the tiles' edges that are not there. A
# marker stands only if a second check, with tiles of about 17 um, finds it
# too. The global-route grid is put back before the router runs.
proc die_markers {file} {
    file delete $file
    drt::check_drc -output_file $file
    return [read_markers $file]
}

proc overlaps {marker others} {
    lassign $marker type layer x1 y1 x2 y2
    foreach other $others {
        lassign $other other_type other_layer ox1 oy1 ox2 oy2
        if {$other_layer eq $layer && $ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
            return 1
        }
    }
    return 0
}

proc confirmed_markers {name} {
    global out_dir block
    set markers [die_markers $out_dir/reports/$name.rpt]

    set grid [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set die [$block getDieArea]
    set step [expr {int(17.0 * [$block getDbUnitsPerMicron] / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    set second [die_markers $out_dir/reports/${name}_coarse.rpt]
    $grid resetGrid
    $grid addGridPatternX [lindex $lines_x 0] [llength $lines_x] [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
    $grid addGridPatternY [lindex $lines_y 0] [llength $lines_y] [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]

    set confirmed {}
    foreach marker $markers {
        if {[overlaps $marker $second]} { lappend confirmed $marker }
    }
    puts "DRC fix: $name, [llength $markers] and [llength $second] markers in the two checks, [llength $confirmed] confirmed"
    foreach marker $confirmed { puts "DRC fix:   $marker" }
    return $confirmed
}

set markers [confirmed_markers 6_drc_fix_before]

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# The router can leave a wire on the M4 track 12 nm beside the M4 pad of a
# supply via stack, which sits on the M2 rail between two tracks, and report
# no violation. The signal nets of each marker lose their wires, and the
# marker's box becomes a blockage on its layer while they are routed again,
# so that the router cannot lay the same wire a second time.
set rerouted {}
set blockages {}
foreach marker $markers {
    lassign $marker type layer x1 y1 x2 y2 nets
    set signal 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        set signal 1
        if {[lsearch -exact $rerouted $name] >= 0} { continue }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $name
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {!$signal || $tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} { continue }
    set box [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    if {[lindex $box 2] == [lindex $box 0]} { lset box 2 [expr {[lindex $box 0] + 1}] }
    if {[lindex $box 3] == [lindex $box 1]} { lset box 3 [expr {[lindex $box 1] + 1}] }
    lappend blockages [odb::dbObstruction_create $block $tech_layer {*}$box]
}
puts "DRC fix: [llength $rerouted] nets routed again: $rerouted"

if {[llength $rerouted]} {
    detailed_route -output_drc $out_dir/reports/6_drc_fix_route.rpt -droute_end_iter 64 -verbose 1
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    set left [confirmed_markers 6_drc_fix_after]
    puts "DRC fix: [llength $left] markers left"
}

global_connect
save_checkpoint 6_drc_fix
