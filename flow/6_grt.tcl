# ============================================================================
# 6_grt.tcl  Global route, antennas and fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint $out_dir/5_hold.odb $root/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The placed overflow sat one or two tracks over on M2, M4 and M6 in the band
# that carries the lookup's traffic east to the in-flight unit, with no layer
# above 36% used. A reserve of 0.25 on M2 and 0.15 above left 234 tracks of
# overflow after ten passes, and 0.10 on every layer 65, at most one track
# in any cell, so every layer keeps the smaller reserve.
set_global_routing_layer_adjustment M2-M7 0.10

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
# took over 25 minutes at placement, so the timing is repaired before this.
# A remaining overflow is reported and left to the detailed router.
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 10 -verbose \
    -congestion_report_file $out_dir/reports/6_route_congestion.rpt

# No timing repair at this point: after a badly missed clock the
# incremental reroute stops the detailed router (DRT-9419)

# ASAP7 defines no antenna rules, so repair and check only confirm that
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

global_connect
save_checkpoint 6_grt
