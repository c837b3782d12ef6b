# ============================================================================
# shrink_outline.tcl  Placed database on an outline sized at 70%
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Both sides shrink by sqrt(53/70), as if the floorplan had been sized at
# 70% utilization, and the margins stay as they are
set scale  [expr {sqrt(53.0 / 70.0)}]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set rows   [expr {int(ceil($scale * [$core dy] / [$site getHeight]))}]
set width  [expr {int(round($scale * [$core dx] / [$site getWidth])) * [$site getWidth]}]
set left   [$core xMin]
set bottom [$core yMin]
set right  [expr {$left + $width}]
set top    [expr {$bottom + $rows * [$site getHeight]}]

puts [format "core %.3f x %.3f um shrunk to %.3f x %.3f um (%d rows)" \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {$top - $bottom}]] $rows]

# ----------------------------------------------------------------------------
# Rows, core and die
# ----------------------------------------------------------------------------

set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $right || [$box yMax] > $top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "removed $removed of the rows outside the new core"

$block setCoreArea [odb::new_Rect $left $bottom $right $top]
$block setDieArea [odb::new_Rect 0 0 [expr {$right + $left}] [expr {$top + $bottom}]]

write_db $::env(BAD_ODB)
