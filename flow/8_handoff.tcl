# ============================================================================
# 8_handoff.tcl  Hand-off views from the final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view     $::env(VIEW)
set handoff  $root/build/handoff
file mkdir $handoff

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# A timing view is written in a session with one corner loaded, or the fast
# view takes the slow clock-to-output
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
switch $view {
    ss      { set libs $ss_libs }
    ff      { set libs $ff_libs }
    default { set libs $ss_libs }
}
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $out_dir/7_final.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch $view {
    physical {
        write_abstract_lef -bloat_occupied_layers $handoff/lme_slice.lef
        write_verilog $handoff/lme_slice.v
        file copy -force $out_dir/7_final.gds  $handoff/lme_slice.gds
        file copy -force $out_dir/7_final.spef $handoff/lme_slice.spef
        foreach mode {func mbist shift} {
            file copy -force $root/sdc/$mode.sdc $handoff/lme_slice_$mode.sdc
        }
        file copy -force $root/sdc/lme_slice.sdc $handoff/lme_slice.sdc
    }
    default {
        set ::clock_tree_built 1
        read_constraints $root/sdc/func.sdc
        read_spef $out_dir/7_final.spef

        # The driving cell of the SDC would count into every arc of the view,
        # and the chip adds its own driver
        set_drive 0 [all_inputs]
        write_timing_model -library_name lme_slice_$view $handoff/lme_slice_$view.lib
    }
}
