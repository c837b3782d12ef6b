# ============================================================================
# check_utilization.tcl  Cell and macro utilization of the core
# ============================================================================

set name    utilization
set start   53.0
set ceiling 65.0
set aspect  1.6
set odb     [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/4_place.odb"}]

if {![file readable $odb] || [catch {read_db $odb} message]} {
    puts "CHECK $name FAIL n/a n/a (cannot read $odb)"
    exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "CHECK $name FAIL n/a n/a ($odb holds no block)"
    exit 2
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set skipped    0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
        incr skipped
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0 || $macros == 0} {
    puts "CHECK $name FAIL n/a n/a (core area $core_area um2, $macros macros in $odb)"
    exit 2
}

puts [format "read %s: core %.2f x %.2f um = %.1f um2" $odb \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "counted %d standard cells %.1f um2, taps %.1f um2, %d macros %.1f um2" \
    $cells $cell_area $tap_area $macros $macro_area]
puts "not counted: $skipped fill and decap cells"

# The frozen outline was sized at the starting figure, and cells only join
# after that, so a lower figure means a core drawn too large. The ceiling is
# the density that the placement band of the floorplan check allows.
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "core aspect %.3f:1 (%.1f:1 within 1%%), utilization %.1f%% (%.0f to %.0f%%)" \
    $ratio $aspect $utilization $start $ceiling]

set passed [expr {$utilization >= $start && $utilization <= $ceiling && abs($ratio / $aspect - 1.0) <= 0.01}]
puts [format "CHECK %s %s %.1f%% %.0f%%" $name [expr {$passed ? "PASS" : "FAIL"}] $utilization $start]
exit [expr {$passed ? 0 : 1}]
