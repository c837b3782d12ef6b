# ============================================================================
# window_power.tcl  Power of one workload window from its activity
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Typical corner, as the sign-off power run uses
foreach lib [concat [corner_libs TT] $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $root/sdc/func.sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "POWER parasitics $::env(SPEF)"
} else {
    puts "POWER parasitics none"
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 6
