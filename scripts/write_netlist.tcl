# ============================================================================
# write_netlist.tcl  Verilog netlist of a database for the checks
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# Before placement the constant outputs share one tie net that keeps the
# name of a port bit (scan_out[0]), while the port itself sits on the chain
# end. write_verilog would then drive that port bit twice, so the net is
# renamed in memory. The database on disk is not written.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set name [string map {[ _ ] ""} [$bterm getName]]_tie
        puts "renamed net [$net getName] to $name"
        $net rename $name
    }
}

write_verilog $::env(NETLIST)
