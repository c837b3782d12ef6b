# ============================================================================
# lookup_timing.tcl  Setup of the host lookup pipeline in func
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set odb  [expr {[info exists ::env(ODB)]  ? $::env(ODB)  : "$out_dir/7_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out_dir/7_final.spef"}]
set sdc  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/sdc/func.sdc"}]
set libs [concat $ss_libs $macro_libs]
foreach file [concat [list $odb $spef $sdc $tech_lef] $cell_lefs $macro_lefs $libs] {
    if {![file readable $file]} { error "cannot read $file" }
}

# ----------------------------------------------------------------------------
# Slow corner, extracted
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $odb
set_thread_count 4
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
puts "Lookup timing at SS: $odb, $spef, $sdc"

# ----------------------------------------------------------------------------
# Pipeline ends
# ----------------------------------------------------------------------------

# The pipeline runs from the host request port through the S0 to S4
# registers of the lookup unit and the sixteen directory macros, with their
# collars, to the redirect and response queues and their ports
set from [get_ports host_req_*]
set to   [get_ports {near_req_* far_req_* host_rsp_*}]
set stages 0
set queues 0
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match u_lookup.* $name] || [string match u_directory.* $name]} {
        lappend from $cell
        lappend to $cell
        incr stages
    } elseif {[string match u_near_q.* $name] || [string match u_far_q.* $name] || [string match u_rsp_q.* $name]} {
        lappend to $cell
        incr queues
    }
}
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
if {!$stages || !$queues || [llength $macros] != 16} { error "lookup registers, queues or directory macros not found" }
set from [concat $from $macros]
set to   [concat $to $macros]
puts [format "LOOKUP pipeline_registers %d queue_registers %d macros %d" $stages $queues [llength $macros]]

# ----------------------------------------------------------------------------
# Worst path and misses
# ----------------------------------------------------------------------------

# One path comes back for each path group, so the worst is the least of them
set worst [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]
if {![llength $worst]} { error "no timed path through the lookup pipeline" }
set slack [get_property [lindex $worst 0] slack]
foreach path $worst {
    set slack [expr {min($slack, [get_property $path slack])}]
}
set misses [find_timing_paths -path_delay max -from $from -to $to -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
puts [format "LOOKUP worst_setup_ps %.1f" $slack]
puts [format "LOOKUP failing_endpoints %d" [llength $misses]]
report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1
if {$slack < 0} { error "lookup pipeline misses setup by [format %.1f [expr {-$slack}]] ps" }
