# ============================================================================
# 7_finish.tcl  Final database, netlist, parasitics and GDS
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint $out_dir/6_drc_fix.odb $root/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Everything is written before extraction, which reorders the wires
save_checkpoint 7_final
write_def $out_dir/7_final.def
write_verilog $out_dir/7_final.v
write_verilog -include_pwr_gnd $out_dir/7_final_power.v

extract_routed $out_dir/7_final.spef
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
