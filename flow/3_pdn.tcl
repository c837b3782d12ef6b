# ============================================================================
# 3_pdn.tcl  Power grid from followpins to the M8 and M9 mesh
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $out_dir/2_floorplan.odb ""

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.544 -pitch 21.60 -offset 2.528

# M8 and M9 carry nothing but the mesh, at the sheet resistance of M7. With
# straps of 1.6 um at a pitch of 21.6 um, the current from each feed point
# ran one strap to the next crossing, and the static drop was 14.8 mV under
# the feed point and 51.3 mV at the far corner (run 10, VSS). The straps are
# now just under the 1.805 um at which the deck asks for two cuts, with the
# 1.0 um spacing of wide metal, so each rail covers 29% of both layers.
add_pdn_stripe -layer M8 -width 1.760 -spacing 1.240 -pitch  6.00 -offset 2.000
add_pdn_stripe -layer M9 -width 1.760 -spacing 1.240 -pitch  6.00 -offset 2.000

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# Default via arrays break the deck's cut spacing above M6, so the cut
# pitches are set by hand. The M7 straps only bridge M6 to M8, because
# pdngen stacks no vias across a layer that the grid leaves empty.
add_pdn_connect -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. M5 straps over
# each macro pick them up and join the core M6 straps above.
#
# The rows stop 2 um from a macro, and a core strap stops one spacing short
# of the grid's halo. With a 2 um halo above and below, the core straps under
# line buffers 0 and 2 ended 23 nm short of the last row's VDD rail, which
# then drew its current along M1 and M2 from beyond the macros (4.29% in
# run 17). A 1 um halo above and below takes the straps over that rail.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {2 1 2 1} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint 3_pdn
