#!/bin/bash
# ============================================================================
# run.sh  Project checks run on faulty inputs
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

flow=${FLOW_OUT:-build/flow}
netlist=${CHECK_NETLIST:-$flow/1_synth.v}
scan_db=${SCAN_DB:-$flow/4_gpl.odb}
layout_db=${LAYOUT_DB:-$flow/4_gpl.odb}
work=build/checks_bad
mkdir -p "$work" || exit 2

# Idle power builds the netlist in Verilator and took 69 minutes
fast_checks=(slvt gating xprop utilization scan macro-spacing pin-order tip-spacing)
checks=("${@:-${fast_checks[@]}}")
[ "${checks[*]}" = all ] && checks=("${fast_checks[@]}" idle-power)

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------

# Each case builds its input and then runs the check as its last command.
# Exit status 3 means the input could not be built.

# AND-OR cells swapped to SLVT
case_slvt() {
    local bad=$work/slvt_ao_oa.v
    [ -r "$netlist" ] || { echo "cannot read $netlist"; return 3; }
    sed -E 's/^(\s*(AO|OA)[0-9]+x[0-9]+_ASAP7_75t_)R /\1SL /' "$netlist" > "$bad" || return 3
    echo "$(diff "$netlist" "$bad" | grep -c '^>') AO and OA cells swapped from R to SL"
    python3 scripts/check_slvt.py "$bad"
}

# Inferred clock gates replaced by enable multiplexers
case_gating() {
    local bad=$work/gating_no_inferred.v
    python3 tests/checks/faults.py ungate "$netlist" "$bad" || return 3
    python3 scripts/check_gating.py "$bad"
}

# BIST done flag without reset
case_xprop() {
    local bad=$work/xprop_done_no_reset.sv
    python3 tests/checks/faults.py xprop "$bad" || return 3
    NETLIST=$bad bash scripts/check_xprop.sh
}

# Outline sized at 70% instead of 53%
case_utilization() {
    local bad=$work/utilization_70.odb
    rm -f "$bad"
    ODB=$layout_db BAD_ODB=$bad openroad -no_init -exit tests/checks/shrink_outline.tcl || return 3
    [ -f "$bad" ] || return 3
    ODB=$bad openroad -no_init -exit scripts/check_utilization.tcl
}

# Scan input of one stage left open
case_scan() {
    local good=$work/scan_good.v
    local bad=$work/scan_open_si.v
    rm -f "$good"
    ODB=$scan_db NETLIST=$good openroad -no_init -exit scripts/write_netlist.tcl || return 3
    [ -f "$good" ] || return 3
    python3 tests/checks/faults.py scan "$good" "$bad" || return 3
    python3 scripts/check_scan.py "$bad"
}

# M4 spacing marker away from any SRAM pin
case_macro_spacing() {
    python3 scripts/check_macro_spacing.py tests/cases/macro_spacing/violations.txt tests/cases/macro_spacing/placement.def
}

# bist_done placed inside the die, off every edge
case_pin_order() {
    python3 scripts/pin_order.py tests/cases/pin_order/off_edge.def "$work/pin_order.rst" "a faulty DEF"
}

# M2 line end 20 nm from the side of another M2 shape
case_tip_spacing() {
    local bad=$work/tip_spacing.gds
    python3 tests/cases/tip_spacing/make_case.py "$bad" || return 3
    python3 scripts/check_tip_spacing.py "$bad"
}

# Every clock gate bypassed, enables kept as multiplexers
case_idle_power() {
    local bad=$work/idle_power_ungated.v
    python3 tests/checks/faults.py ungate --units "${POWER_NETLIST:-$netlist}" "$bad" || return 3
    python3 scripts/check_idle_power.py "$bad"
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

detected=0
missed=0
for check in "${checks[@]}"; do
    log=$work/$check.log
    runner=case_${check//-/_}
    if ! declare -F "$runner" > /dev/null; then
        echo "BAD-INPUT $check MISSED (no such case)"
        missed=$((missed + 1))
        continue
    fi

    start=$SECONDS
    "$runner" > "$log" 2>&1
    status=$?
    echo "exit $status after $((SECONDS - start)) s" >> "$log"
    verdict=$(grep "^CHECK " "$log" | tail -n 1)

    if [ "$status" -eq 1 ] && grep -q "^CHECK $check FAIL " "$log"; then
        echo "BAD-INPUT $check detected"
        detected=$((detected + 1))
    elif [ "$status" -eq 3 ]; then
        echo "BAD-INPUT $check MISSED (faulty input not built, see $log)"
        missed=$((missed + 1))
    else
        echo "BAD-INPUT $check MISSED (exit $status, ${verdict:-no CHECK line}, see $log)"
        missed=$((missed + 1))
    fi
done

echo "$detected passed, $missed failed"
[ "$missed" -eq 0 ]
