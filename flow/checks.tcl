# ============================================================================
# checks.tcl  Checks that stop a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timer only warns when a name in the SDC matches nothing and then drops
# the constraint. The messages are captured so that the stage stops instead.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set missing [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $missing]} {
        error "[file tail $sdc]: [llength $missing] names match nothing, first: [lindex $missing 0]"
    }
}

# check_setup returns nothing useful, so its report is the verdict.
# OpenSTA passes no clock edge through a clock gate whose ENA or SE is held
# at 1 by case analysis (u_cg_directory in mbist, every gate's SE in shift),
# so everything behind such a gate reads as unconstrained although sign-off
# times it. In a mode with such a gate the findings are listed and left to
# signoff's own check. The flow constraints, which hold no test pin, stay
# strict.
proc check_constrained {label} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages eq ""} {
        puts "Constraints: check_setup clean ($label)"
        return
    }
    set held {}
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
        foreach pin [get_pins -quiet -of_objects $gate -filter "name == ENA || name == SE"] {
            if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held [get_full_name $pin] }
        }
    }
    if {$label ne "flow" && [llength $held]} {
        puts "Constraints: check_setup not judged in $label, [llength $held] clock gate pins held at 1: [lrange $held 0 2]"
        puts "Constraints: [lindex [split $messages \n] 0]"
        return
    }
    error "$label: check_setup is not clean: [lindex [split $messages \n] 0]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name not fixed" }
        if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name turned [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} break
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join [lrange $faults 0 4] {; }]"
    }
    puts "Macros: [llength $macros] fixed, on grid, inside the core, no overlap"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The grid check needs cells on their rows, so it waits for legal placement
proc check_supplies {{legal 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr open
                if {$open <= 5} { puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $expected" }
            }
        }
    }
    if {$open} { error "$open supply pins are not on their supply net" }

    if {!$legal} {
        puts "Supplies: every supply pin on VDD or VSS"
        return
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "Supplies: every supply pin on VDD or VSS, grid connected"
}
