# ============================================================================
# fill.tcl  Filler and decap cells after routing
# ============================================================================

# Fill goes in after routing because fill and decap cells carry no signal
# pin and would only crowd the router's instance tables. A gap takes fill of
# its neighbours' threshold implant, so every flavour's fill is offered (LVT
# fill alone stopped the placer with DPL-0050 on RVTN).
proc place_fill {} {
    global vt_tags
    set fill_cells {}
    foreach tag $vt_tags {
        foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${pattern}_ASAP7_75t_$tag
        }
    }
    filler_placement $fill_cells
    global_connect
}
