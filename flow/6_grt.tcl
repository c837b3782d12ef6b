# ============================================================================
# 6_grt.tcl  Global route, repair on its parasitics and antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint $out_dir/5_hold.odb $root/sdc/flow.sdc
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# With a reserve of 0.10 the route showed 65 tracks of overflow, but the
# detailed router stalled at 32,000 violations on M2 to M4 in run 08, so
# the global router now keeps the platform's reserve of 0.25
set_global_routing_layer_adjustment M2-M7 0.25

# The tree builder gives its nets double spacing. With 3,100 clock nets the
# global router spent 30 rip-up passes, then took the rule off one net and
# began again, twice in 85 minutes, so the rule is taken off before.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr clock_nets
    }
}
puts "Clock nets without the spacing rule: $clock_nets"

# Timing-aware routing estimates every net again at each rip-up pass, which
# took over 25 minutes at placement, so the timing is repaired after a
# plain route instead. The resistance-aware layer assignment moves long nets
# off M2 and M3: on run 10's hold-stage database it cut the overflow from
# 381 to 248 tracks and TNS from -100.8 to -87.2 ns, in 16 minutes on 4
# threads against 11 on 8.
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 10 -verbose -resistance_aware \
    -congestion_report_file $out_dir/reports/6_grt_first_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The platform's average wire gave 754 ps of slew and -227 ps of setup on
# the first route of run 08, where placement had read -77 ps. Long nets from
# small drivers into the macro write data, the fine-gate enables and the
# output registers run on M2 to M4, whose resistance the average understates.
estimate_parasitics -global_routing
report_stage 6_grt_first
repair_design -verbose

# Legalize and route only the nets that legalization moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
    -congestion_report_file $out_dir/reports/6_grt_design_congestion.rpt
estimate_parasitics -global_routing

# Each move reroutes its nets before the next is judged, and in run 09 the
# first pass had not ended after 21 minutes, so the repair is capped here
# and what is left is for the ECO stage on the routed database
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1500 -skip_last_gasp -verbose
repair_hold 5

# ----------------------------------------------------------------------------
# Incremental route of the repaired cells
# ----------------------------------------------------------------------------

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -resistance_aware \
    -congestion_report_file $out_dir/reports/6_route_congestion.rpt

estimate_parasitics -global_routing
report_stage 6_grt
save_picture 6_grt_congestion congestion

# ASAP7 defines no antenna rules, so repair and check only confirm that.
# Without a diode cell the repair drops the global routes, so the stage is
# reported before it.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

global_connect
save_checkpoint 6_grt
