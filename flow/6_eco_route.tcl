# ============================================================================
# 6_eco_route.tcl  Detailed route of the repaired nets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fill.tcl]

set ::clock_tree_built 1
load_checkpoint $out_dir/6_eco_grt.odb $root/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Cells named by an earlier attempt
set retry_file $out_dir/6_eco_retry.txt
set retry_cells {}
if {[file exists $retry_file]} {
    set handle [open $retry_file]
    set retry_cells [split [string trim [read $handle]] \n]
    close $handle
}
foreach name $retry_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO route: no cell $name" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "ECO route: [$net getName] of $name routed again"
        }
    }
}

# Only the nets whose wires the ECO took off are routed, and every other
# net keeps its wires. A kept wire can end on a pin whose access points lie
# outside the router's window (DRT-1231, run 19), and then that cell's nets
# lose their wires too and the route starts again in a new session. The
# make rule allows six attempts.
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $out_dir/reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> cell]} {
        error $message
    }
    set handle [open $retry_file a]
    puts $handle $cell
    close $handle
    puts "ECO route: no access point on $cell, its nets go to the next attempt"
    exit 3
}

# ----------------------------------------------------------------------------
# Fill and checkpoint
# ----------------------------------------------------------------------------

place_fill
global_connect
save_checkpoint 6_eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_routed $out_dir/6_eco.spef
read_spef -corner ss $out_dir/6_eco.spef
read_spef -corner ff $out_dir/6_eco.spef
report_stage 6_eco
report_worst_slack -min -digits 1
report_clock_pins 62.5 60.0
save_picture 6_eco
