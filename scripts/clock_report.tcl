# ============================================================================
# clock_report.tcl  Clock insertion, skew and port-register spread
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set corner [string toupper $::env(CORNER)]
if {$corner ni {SS TT FF}} { error "CORNER must be SS, TT or FF, not $corner" }
set odb  [expr {[info exists ::env(ODB)]  ? $::env(ODB)  : "$out_dir/7_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out_dir/7_final.spef"}]
set sdc  $root/sdc/func.sdc
set libs [concat [corner_libs $corner] $macro_libs]
foreach file [concat [list $odb $spef $sdc $tech_lef] $cell_lefs $macro_lefs $libs] {
    if {![file readable $file]} { error "cannot read $file" }
}

# ----------------------------------------------------------------------------
# One corner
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
puts "Clock report at $corner: $odb, $spef, sdc/func.sdc"

# ----------------------------------------------------------------------------
# Insertion and skew at the flops
# ----------------------------------------------------------------------------

# Arrivals are taken midway between the early and the late rising edge, as
# the port budgets of the SDC count them
proc pin_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

foreach clock {clk ahb_hclk} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        lappend arrivals [pin_arrival $pin]
    }
    if {![llength $arrivals]} { error "no clock pins of $clock" }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set means($clock) $mean
    puts [format "CLOCK %s %s pins %d"         $corner $clock [llength $arrivals]]
    puts [format "CLOCK %s %s min_ps %.1f"     $corner $clock $low]
    puts [format "CLOCK %s %s mean_ps %.1f"    $corner $clock $mean]
    puts [format "CLOCK %s %s max_ps %.1f"     $corner $clock $high]
    puts [format "CLOCK %s %s skew_ps %.1f"    $corner $clock [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Port registers about the mean of clk
# ----------------------------------------------------------------------------

set deviations {}
foreach inst [port_registers] {
    lappend deviations [expr {[pin_arrival [get_pins [$inst getName]/CLK]] - $means(clk)}]
}
if {![llength $deviations]} { error "no port registers found" }
set earliest [tcl::mathfunc::min {*}$deviations]
set latest   [tcl::mathfunc::max {*}$deviations]
puts [format "CLOCK %s port_registers count %d"          $corner [llength $deviations]]
puts [format "CLOCK %s port_registers earliest_ps %.1f"  $corner $earliest]
puts [format "CLOCK %s port_registers latest_ps %.1f"    $corner $latest]
puts [format "CLOCK %s port_registers spread_ps %.1f"    $corner [expr {max(-$earliest, $latest)}]]
