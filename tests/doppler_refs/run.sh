#!/usr/bin/env bash
# Top-level bench at several DOPPLER_REFS, on cases from the reference model: run.sh [D ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

values=("$@")
[ ${#values[@]} -gt 0 ] || values=(3 6 8)
cases=${DOPPLER_REFS_CASES:-}
case_refs=${DOPPLER_REFS_CASE_D:-}
work=build/doppler_refs
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $work

for tool in python3 verilator; do
  command -v $tool >/dev/null || { echo "DOPPLER_REFS FAIL: no $tool"; exit 1; }
done

# Quiet copies of the kit's SRAM models
models=()
for view in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $srams/$view.v > $work/$view.v
  models+=($work/$view.v)
done

# One build and one set of cases a value, each value in the background
build_and_run() {
  local refs=$1
  local dir=$work/d$refs
  rm -rf $dir
  mkdir -p $dir/rtl $dir/cases

  # RTL copy with that default, and cases from the model at that value
  cp rtl/*.sv $dir/rtl/
  sed -i -E "s/(parameter +int +DOPPLER_REFS *= *)[0-9]+/\1$refs/" $dir/rtl/rmf.sv
  grep -qE "parameter +int +DOPPLER_REFS *= *$refs\b" $dir/rtl/rmf.sv || { echo "d$refs: default not set"; return 1; }
  python3 tests/doppler_refs/write_cases.py --doppler-refs ${case_refs:-$refs} --out $dir/cases $cases \
    > $dir/cases.log 2>&1 || { tail -3 $dir/cases.log; return 1; }

  local files=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    files+=($dir/$file)
  done
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module rmf_tb --Mdir $dir/obj -o rmf_tb \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v "${models[@]}" "${files[@]}" tb/rmf_tb.sv \
    > $dir/build.log 2>&1 || { grep -m5 "%Error" $dir/build.log; return 1; }

  local name
  local count=0
  for name in $(ls $dir/cases); do
    timeout 600 $dir/obj/rmf_tb +test=replay +cases=$name +case_root=$dir/cases +period_ns=12.5 \
      > $dir/$name.log 2>&1 || true
    if [ "$(grep -v "^- " $dir/$name.log | tail -1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" $dir/$name.log; then
      echo "DOPPLER_REFS $refs $name: PASS"
      count=$((count + 1))
    else
      echo "DOPPLER_REFS $refs $name: FAIL, see $dir/$name.log"
      grep -m3 "BENCH FAIL\|%Error" $dir/$name.log | sed 's/^/  /' || true
    fi
  done
  [ $count -gt 0 ] && [ $count -eq $(ls $dir/cases | wc -l) ]
}

start=$SECONDS
jobs=()
for refs in "${values[@]}"; do
  build_and_run $refs > $work/d$refs.result 2>&1 &
  jobs+=($!)
done

# A value passes only when every one of its cases passed
failed=()
for index in "${!values[@]}"; do
  wait ${jobs[$index]} || failed+=(${values[$index]})
  cat $work/d${values[$index]}.result
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "DOPPLER_REFS PASS: D = ${values[*]}, $((SECONDS - start)) s"
else
  echo "DOPPLER_REFS FAIL: D = ${failed[*]}"
  exit 1
fi
