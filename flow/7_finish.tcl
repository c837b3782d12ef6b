# ============================================================================
# 7_finish.tcl  Final database, netlist, parasitics and GDS
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
# The ECO stage is kept out of the chain: its route of the whole design from
# the guides gave run 15 -166.8 ps of setup and -111.5 ps of hold against
# -131.1 and -39.7 ps before it, because every net, the clock tree too, was
# routed again after the repair
load_checkpoint $out_dir/6_route.odb $root/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
save_checkpoint 7_final
write_def $out_dir/7_final.def
write_verilog $out_dir/7_final.v
write_verilog -include_pwr_gnd $out_dir/7_final_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/7_final.spef
read_spef -corner ss $out_dir/7_final.spef
read_spef -corner ff $out_dir/7_final.spef
report_stage 7_final

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set gds_files {}
foreach tag $vt_tags {
    lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
exec klayout -zz -r $root/flow/stream.py \
    -rd def=$out_dir/7_final.def -rd out=$out_dir/7_final.gds \
    -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lefs ,] -rd gds=[join $gds_files ,] \
    >& $out_dir/logs/7_stream.log
save_picture 7_final
