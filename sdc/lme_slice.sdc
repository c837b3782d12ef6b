# ============================================================================
# lme_slice.sdc  Clocks, derates and port budgets for every mode
# ============================================================================

# The mode file sets sdc_mode to func, mbist, shift or flow before sourcing
# this file. Times are in ps and loads in fF.
set shift_mode [expr {$sdc_mode eq "shift"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

#                   name       port      func  shift
set clock_table {
                  { clk        clk       1250  10000 }
                  { ahb_hclk   ahb_hclk  5000  10000 }
}

foreach entry $clock_table {
    lassign $entry name port functional_period shift_period
    set period [expr {$shift_mode ? $shift_period : $functional_period}]
    create_clock -name $name -period $period [get_ports $port]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their own arcs get a wider derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ----------------------------------------------------------------------------
# Case analysis by mode
# ----------------------------------------------------------------------------

# The collar select leaves one register in the BIST controller and one copy
# in each group stage. They are mapped to flops that have only QN, so QN at
# 1 is collar select 0 (functional) and QN at 0 is select 1 (BIST).
set collar_select [get_pins *bist_sel_q_reg/QN]

switch $sdc_mode {
    func {
        # Functional paths only, collars on the functional side
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 1 $collar_select
    }
    mbist {
        # At-speed March C- paths, collars on the BIST side
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 $collar_select
    }
    shift {
        # Scan shift with the reset synchronizers bypassed
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # The implementation flow leaves the test pins and the collar select
        # free, so that repair sees functional, BIST and shift paths at once
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set arrival(clk)      [at_mean_arrival clk]
set arrival(ahb_hclk) [at_mean_arrival ahb_hclk]

#                 prefix      clock      func  shift
set budget_table {
                { host_*      clk         500   2500 }
                { near_*      clk         560   2500 }
                { far_*       clk         680   2500 }
                { ahb_*       ahb_hclk   2500   2500 }
                { bist_*      clk         500   2500 }
                { scan_*      clk         500   2500 }
                { test_mode   clk         500   2500 }
                { rst_n       clk         500   2500 }
}

foreach entry $budget_table {
    lassign $entry pattern clock functional_budget shift_budget
    set budget [expr {$shift_mode ? $shift_budget : $functional_budget}]
    set inputs {}
    foreach port [get_ports $pattern -filter "direction == input"] {
        if {[get_name $port] ni {clk ahb_hclk}} { lappend inputs $port }
    }
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$arrival($clock) -max $budget $inputs
        set_input_delay {*}$arrival($clock) -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival($clock) -max $budget $outputs
        set_output_delay {*}$arrival($clock) -min 0 $outputs
    }
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

if {!$shift_mode} {
    # clk and ahb_hclk have no fixed phase, and every crossing passes a
    # request and acknowledge handshake with two-flop synchronizers. Bound
    # each crossing by one period of clk, and check no hold across it.
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ahb_hclk]
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk]      -to [get_clocks ahb_hclk]
    set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Test pins in the implementation flow
# ----------------------------------------------------------------------------

if {$sdc_mode eq "flow"} {
    # scan_en, test_mode and rst_n reach every flop only in shift mode,
    # which times them at 10 ns. Give their setup eight clk cycles here and
    # keep their hold at the launch edge, so that shift hold is repaired.
    set test_pins [get_ports {scan_en test_mode rst_n}]
    set_multicycle_path 8 -setup -from $test_pins
    set_multicycle_path 7 -hold  -from $test_pins

    # Into the ahb_hclk domain the crossing bound of one clk period would
    # win over the multicycle, with the latency at the port's reference pin
    # counted in its input delay (-643 ps at an ICG's SE after the tree).
    # Bound these paths by the shift period instead.
    set_max_delay 10000 -from $test_pins -to [get_clocks ahb_hclk]
}
