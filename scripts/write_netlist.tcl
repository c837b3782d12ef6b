# ============================================================================
# write_netlist.tcl  Verilog netlist of a database for the checks
# ============================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)
