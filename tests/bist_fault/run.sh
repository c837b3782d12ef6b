#!/bin/sh
# Command, from the repository root: tests/bist_fault/run.sh
# ============================================================================
# run.sh  BIST fault detection over the full slice
# ============================================================================

out=build/tb/bist_fault
mkdir -p $out

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lme_bist_fault_tb -Mdir $out/obj \
  rtl/lme_pkg.sv tests/bist_fault/lme_fault.sv \
  $(ls rtl/*.sv | grep -v lme_pkg.sv) \
  tests/bist_fault/fakeram_256x128.sv tests/bist_fault/fakeram_256x64.sv tests/bist_fault/fakeram7_64x256.sv \
  tests/bist_fault/ICGx1_ASAP7_75t_R.sv \
  tb/lme_ref.sv tb/lme_ahb_master.sv tests/bist_fault/lme_bist_fault_tb.sv > $out/build.log 2>&1 ||
  { echo "FAIL build (see $out/build.log)"; exit 1; }

# one clean run, then a stuck bit and a coupling fault in each macro type
failed=0
while read -r name args; do
  $out/obj/Vlme_bist_fault_tb $args > $out/$name.log 2>&1 || true
  if grep -q "^BENCH PASS" $out/$name.log && ! grep -q "BENCH FAIL" $out/$name.log; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $out/$name.log)"
    failed=1
  fi
done <<CASES
clean          +fault_kind=none
tag_stuck1     +fault_kind=stuck1   +fault_macro=3  +fault_word=77  +fault_bit=100
loc_coupling   +fault_kind=coupling +fault_macro=12 +fault_word=200 +fault_aggressor=31  +fault_bit=5
fifo_stuck0    +fault_kind=stuck0   +fault_macro=17 +fault_word=255 +fault_bit=63
fifo_coupling  +fault_kind=coupling +fault_macro=16 +fault_word=3   +fault_aggressor=250 +fault_bit=0
lbuf_stuck1    +fault_kind=stuck1   +fault_macro=21 +fault_word=63  +fault_bit=255
lbuf_coupling  +fault_kind=coupling +fault_macro=18 +fault_word=40  +fault_aggressor=2   +fault_bit=128
CASES
exit $failed
