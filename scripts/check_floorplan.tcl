# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$out_dir/4_place.odb"}]
read_libraries
read_db $odb
set block [ord::get_db_block]

set failures 0
proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc um {dbu} { return [expr {$dbu / 1000.0}] }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($die_aspect - 1.6) < 0.016}]  [format "die aspect %.3f (1.6 within 1%%)" $die_aspect]
verdict [expr {abs($core_aspect - 1.6) < 0.016}] [format "core aspect %.3f (1.6 within 1%%)" $core_aspect]

set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The outline is sized at 53% from the synthesized cells; placement repair
# adds a few points, and more than 12 leaves no room for the tree and hold
verdict [expr {$utilization >= 52.0 && $utilization <= 65.0}] \
    [format "utilization %.1f%% on the core (52 to 65 after placement)" $utilization]
verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pin edge of each macro: fakeram pins are on the left edge of the master,
# so R0 puts them west and MY east
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 { return west }
        MY { return east }
        default { return none }
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 22}] "22 macros ([llength $macros] found)"

set misplaced {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box  [$inst getBBox]
    set orient [$inst getOrient]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$fixed} { lappend misplaced "$name (outside or not fixed)" }

    # Expected orientation from the name
    set expected ""
    if {[regexp {g_bank\[(\d)\]} $name -> bank]} {
        set expected [expr {$bank == 0 ? "MY" : "R0"}]
    } elseif {[regexp {g_fifo\[(\d)\]} $name -> index]} {
        set expected [expr {$index == 0 ? "MY" : "R0"}]
    } elseif {[regexp {g_buf\[(\d)\]} $name -> index]} {
        set expected [expr {$index < 2 ? "R0" : "MY"}]
    }
    if {$orient ne $expected} { lappend misplaced "$name ($orient, expected $expected)" }
}
verdict [expr {[llength $misplaced] == 0}] "macros fixed in the core and oriented by bank and column ([join $misplaced {, }])"

# Pin channels: the free space in front of every pin edge is at least 14 um,
# up to the next macro or the core edge
set narrowest 1e9
foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$side eq "west"} {
        set edge [$box xMin]
        set limit [$core xMin]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {[$other_box xMax] <= $edge} { set limit [expr {max($limit, [$other_box xMax])}] }
        }
        set gap [um [expr {$edge - $limit}]]
    } else {
        set edge [$box xMax]
        set limit [$core xMax]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {[$other_box xMin] >= $edge} { set limit [expr {min($limit, [$other_box xMin])}] }
        }
        set gap [um [expr {$limit - $edge}]]
    }
    set narrowest [expr {min($narrowest, $gap)}]
}
verdict [expr {$narrowest >= 14.0}] [format "pin channels at least 14 um (narrowest %.2f um)" $narrowest]

# Keep-outs: rows stop at most 2 um from a pin edge, and no cell enters the
# macro's outline or its 2 um halo
set overlaps 0
set far_rows 0
set rows_in_keepout 0
set legalized [expr {![string match *4_gpl* [file tail $odb]]}]
foreach inst $macros {
    set box [$inst getBBox]
    set halo 2000
    set keep_x0 [expr {[$box xMin] - $halo}]
    set keep_y0 [expr {[$box yMin] - $halo}]
    set keep_x1 [expr {[$box xMax] + $halo}]
    set keep_y1 [expr {[$box yMax] + $halo}]
    set side [pin_side $inst]
    set nearest 1e12
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {$side eq "west" && [$row_box xMax] <= [$box xMin]} {
            set nearest [expr {min($nearest, [$box xMin] - [$row_box xMax])}]
        }
        if {$side eq "east" && [$row_box xMin] >= [$box xMax]} {
            set nearest [expr {min($nearest, [$row_box xMin] - [$box xMax])}]
        }
    }
    if {$nearest != 1e12 && $nearest > $halo + 54} { incr far_rows }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $keep_x0 && [$row_box xMin] < $keep_x1 &&
            [$row_box yMax] > $keep_y0 && [$row_box yMin] < $keep_y1} {
            incr rows_in_keepout
        }
    }

    # Global placement leaves cells off their rows, so only a legalized
    # database is held to the keep-out cell by cell
    if {!$legalized} continue
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $keep_x0 && [$cell_box xMin] < $keep_x1 &&
            [$cell_box yMax] > $keep_y0 && [$cell_box yMin] < $keep_y1} {
            incr overlaps
        }
    }
}
verdict [expr {$rows_in_keepout == 0}] "no row inside a macro keep-out ($rows_in_keepout found)"
if {$legalized} {
    verdict [expr {$overlaps == 0}] "no cell inside a macro keep-out ($overlaps found)"
} else {
    puts "NOTE  cells against keep-outs not judged before legal placement ([file tail $odb])"
}
verdict [expr {$far_rows == 0}] "rows within 2 um of every pin edge ($far_rows macros further)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

#              pattern     side
set pin_table {
             { host_*      west  }
             { near_*      north }
             { far_*       east  }
             { ahb_*       south }
             { scan_*      south }
             { test_mode   south }
             { bist_*      south }
             { clk         south }
             { rst_n       south }
}

set wrong {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach entry $pin_table {
        lassign $entry pattern expected
        if {[string match $pattern $name]} { set side $expected; break }
    }
    if {$side eq ""} { lappend wrong "$name (no rule)"; continue }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { lappend wrong "$name (not placed)"; continue }
    set box [$bpin getBBox]
    switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        east  { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {$name in {clk rst_n} && abs([$box xCenter] - $middle) > 10000} { set ok 0 }
    foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ni {M4 M5 M6 M7}} { set ok 0 }
    }
    if {!$ok} { lappend wrong $name }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges ([llength $wrong] wrong: [lrange $wrong 0 5])"

# Bit order: along every edge a bus rises with its bit index
set buses {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} continue
    set box [$bpin getBBox]
    set along [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ? [$box yCenter] : [$box xCenter]}]
    dict lappend buses $bus [list $bit $along]
}
set unordered {}
dict for {bus bits} $buses {
    set previous -1
    foreach entry [lsort -integer -index 0 $bits] {
        if {[lindex $entry 1] <= $previous} { lappend unordered $bus; break }
        set previous [lindex $entry 1]
    }
}
verdict [expr {[llength $unordered] == 0}] "buses in bit order along their edges ([llength $unordered] not: [lrange $unordered 0 5])"

# ----------------------------------------------------------------------------
# Routing layers in the flow settings
# ----------------------------------------------------------------------------

set layer_ok 1
foreach script [glob $root/flow/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {[regexp {set_routing_layers\s+.*-signal\s+M(\d)-M(\d)} $line -> low high]} {
            if {$low < 1 || $high > 7} { set layer_ok 0 }
        }
        if {[regexp {detailed_route.*-top_routing_layer\s+M(\d)} $line -> high] && $high > 7} {
            set layer_ok 0
        }
    }
    close $handle
}
verdict $layer_ok "signal routing limited to M1..M7 in the flow scripts"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follow each chain from scan_in[i] through SI and QN to scan_out[i]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set visited 0
    while {$net ne "NULL" && $visited < 100000} {
        incr visited
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                incr length
                set next [[$inst findITerm QN] getNet]
                break
            }
            if {[regexp {^(DLL|BUF|INV)} $master]} {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "CLK"} {
                    foreach candidate [$inst getITerms] {
                        if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set next [$candidate getNet] }
                    }
                    break
                }
            }
        }
        set net $next
    }
    lappend lengths $length
    incr stitched $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$stitched == $scan_flops && $scan_flops > 0}] \
    "every scan flop on a chain ($stitched of $scan_flops stitched)"
verdict [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
    "16 chains balanced within 5% (lengths $shortest to $longest)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
