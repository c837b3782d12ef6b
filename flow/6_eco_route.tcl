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

# The router routes every net that has a guide. With the old wires left in
# place, run 15's ECO met its own copies (2.5 million violations at 30% of
# the first pass) and ran out of memory, so every wire is taken off and the
# whole design is routed again from the guides. Like the first detailed
# route, this needs about 40 GB and the machine to itself.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "ECO route: wires taken off $unrouted nets"
detailed_route -output_drc $out_dir/reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and checkpoint
# ----------------------------------------------------------------------------

place_fill
global_connect
save_checkpoint 6_eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_eco.spef
read_spef -corner ss $out_dir/6_eco.spef
read_spef -corner ff $out_dir/6_eco.spef
report_stage 6_eco
report_worst_slack -min -digits 1
report_clock_pins 62.5 60.0
save_picture 6_eco
