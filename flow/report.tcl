# ============================================================================
# report.tcl  Slack of one stage in one mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set mode  $::env(MODE)
if {$stage in {5_cts 6_route 7_final}} { set ::clock_tree_built 1 }

load_checkpoint $out_dir/$stage.odb $root/sdc/$mode.sdc

if {$stage in {6_route 7_final}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set file $out_dir/reports/${stage}_$mode.rpt
set setup_wns [sta::worst_slack -max -corner ss]
set setup_tns [sta::total_negative_slack -max -corner ss]
set hold_wns  [sta::worst_slack -min -corner ff]
set hold_tns  [sta::total_negative_slack -min -corner ff]

set summary [format "%-8s %-6s setup WNS %8.1f ps TNS %10.1f ps (ss)   hold WNS %8.1f ps TNS %10.1f ps (ff)" \
    $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary

set handle [open $file w]
puts $handle $summary
close $handle
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $file
check_setup -verbose >> $file
