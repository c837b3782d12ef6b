# ============================================================================
# 4_place.tcl  Global placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $out_dir/3_pdn.odb $root/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Cells fill about a third of the free core, so a moderate target density
# keeps each unit compact without crowding the channel mouths
set density 0.60

# scan_en reaches every scan flop and clock gate (about 17,500 pins). The
# virtual repair of timing-driven placement spends many minutes on it, so it
# is left alone until the real repair.
set_dont_touch [get_nets scan_en]

global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5
global_placement -timing_driven -density $density

unset_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

repair_design
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$pin
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

save_checkpoint 4_place
estimate_parasitics -placement
report_stage 4_place

# Global route for the congestion estimate only; the checkpoint keeps none
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $out_dir/reports/4_place_congestion.rpt

save_picture 4_place
save_picture 4_place_congestion congestion
