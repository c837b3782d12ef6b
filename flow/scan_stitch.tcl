# ============================================================================
# scan_stitch.tcl  Sixteen scan chains stitched by placed location
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set chains     16
set latch_cell [$db findMaster DLLx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Scan flops and their clock roots
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ahb_hclk}} {
        error "scan flop [$inst getName] has clock root $root"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root $x $y]
}
set total [llength $flops]
puts "Scan stitch: $total flops in $chains chains"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops are cut into sixteen vertical stripes of equal count. Each chain
# runs up the west half of its stripe and back down the east half, so it
# starts and ends near the south edge where the scan pins are. Within a
# chain the ahb_hclk flops come last, so it changes clock at most once.
set by_x [lsort -integer -index 2 $flops]
set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up   [lsort -integer -index 3 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 3 [lrange $stripe $half end]]
    set ordered [concat $up $down]
    set main_part {}
    set fabric_part {}
    foreach flop $ordered {
        if {[lindex $flop 1] eq "clk"} { lappend main_part $flop } else { lappend fabric_part $flop }
    }

    # A synchronizer's first stage is never the last flop of its clock in
    # a chain, where its output would reach the scan port or a lockup
    # latch beside the second stage. Run 22 put u_regs.u_sync.sync_meta_q
    # ahead of chain 8's lockup latch, which the crossings check fails.
    set parts {}
    foreach part [list $main_part $fabric_part] {
        set tail [lindex $part end]
        if {[llength $part] > 1 && [string match *sync_meta_q* [[lindex $tail 0] getName]]} {
            set part [concat [lrange $part 0 end-2] [list $tail] [list [lindex $part end-1]]]
        }
        lappend parts $part
    }
    lappend chain_lists [concat {*}$parts]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set latches 0
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered [lindex $chain_lists $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set previous_root ""
    set previous_clock "NULL"
    foreach flop $ordered {
        lassign $flop inst root x y

        # A lockup latch, open while the launching clock is low, holds the
        # shifted bit across the change of clock
        if {$previous_root ne "" && $root ne $previous_root} {
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $latch_cell $name]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $previous_clock
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            incr latches
        }

        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $net
        set net [output_net $inst QN]
        set previous_root $root
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # The tied scan_out port now follows the last flop of its chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} { dict set tie_nets [$old_net getName] $old_net }
    $port disconnect
    $port connect $net
}

# A tie net that keeps driving other inputs may still carry the name of the
# port it left, which the netlist writer would turn into a second driver of
# that port
set renamed 0
foreach old_net [dict values $tie_nets] {
    if {[llength [$old_net getBTerms]] || [string first scan_out [$old_net getName]] < 0} continue
    $old_net rename scan_tie_low_$renamed
    incr renamed
}

# Drop tie cells that drove nothing but the scan outputs
foreach old_net [dict values $tie_nets] {
    if {[llength [$old_net getBTerms]]} continue
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old_net
}

set lengths [lmap chain $chain_lists {llength $chain}]
puts "Scan stitch: chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
