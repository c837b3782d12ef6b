#!/bin/bash
# ============================================================================
# check_xprop.sh  Four-state reset check of the control outputs
# ============================================================================

set -u
name=xprop
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/xprop/$(basename "${NETLIST:-rtl}" | sed "s/\.[^.]*$//")
netlist=${NETLIST:+$(realpath -m "$NETLIST")}

fail_to_run() {
    echo "CHECK $name FAIL n/a 0 ($1)"
    exit 2
}

mkdir -p "$work" || fail_to_run "cannot create $work"
cd "$root" || fail_to_run "no checkout at $root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cells=$work/asap7_kit.v
python3 scripts/cell_models.py "$cells" > /dev/null || fail_to_run "no cell models"

if [ -n "$netlist" ]; then
    [ -r "$netlist" ] || fail_to_run "cannot read $netlist"
    design=("$netlist")
    echo "read netlist $netlist with the kit cell models"
else
    design=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
        || fail_to_run "cannot read design.json"
    echo "read RTL: ${#design[@]} files from design.json"
fi
echo "read SRAM models: $(ls tb/models/*.sv | xargs -n1 basename | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

rm -f "$work/xprop.vvp" "$work/xprop.log"
iverilog -g2012 -o "$work/xprop.vvp" -s lme_xprop_tb "${design[@]}" tb/models/*.sv \
    tests/xprop/lme_xprop_tb.sv -l "$cells" > "$work/compile.log" 2>&1 \
    || { grep -v "^.*sorry:" "$work/compile.log" | head -5; fail_to_run "iverilog failed, see $work/compile.log"; }

timeout 1800 vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1 \
    || fail_to_run "vvp failed or timed out, see $work/xprop.log"
grep "^XPROP" "$work/xprop.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

summary=$(grep "^XPROP samples" "$work/xprop.log")
[ -n "$summary" ] || fail_to_run "no summary line in $work/xprop.log"
read -r _ _ samples _ unknown <<< "$summary"
[ "$samples" -gt 0 ] 2>/dev/null || fail_to_run "no samples taken"
echo "not checked: data buses (addresses, data, IDs), scan_out, ahb_hrdata"

if [ "$unknown" -eq 0 ]; then
    echo "CHECK $name PASS $unknown 0"
    exit 0
fi
echo "CHECK $name FAIL $unknown 0"
exit 1
