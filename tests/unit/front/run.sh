#!/usr/bin/env bash
# Front end unit testbenches: resampler, combiner, register path, top smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
benches=$root/tests/unit/front
work=$root/build/front/sim
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$work"

for tool in iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done

# Run-time copies of the kit's SRAM models: quiet, with a time unit, and with
# the memory declared before its first use, which Icarus needs
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  test -f "$srams/$macro.v" || { echo "FAIL missing $srams/$macro.v"; exit 1; }
  {
    echo '`timescale 1ns/1ps'
    sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
        -e '/^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];/d' \
        -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
        "$srams/$macro.v"
  } > "$work/$macro.v"
done
kit=(-DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")

failures=0

check() {
  local name=$1
  local log=$2
  if grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL $name (see $log)"
    failures=$((failures + 1))
  fi
}

icarus() {
  local name=$1
  shift
  iverilog -g2012 -o "$work/$name.vvp" "$@" "${kit[@]}" > "$work/$name.build.log" 2>&1 || true
  timeout 600 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 || true
  check "$name" "$work/$name.log"
}

icarus resampler "$benches/rmf_resampler_tb.sv" "$rtl/rmf_resampler.sv" "$rtl/rmf_clock_gate.sv"

icarus combiner "$benches/rmf_combiner_tb.sv" "$rtl/rmf_combiner.sv" "$rtl/rmf_clock_gate.sv" \
  "$rtl/rmf_sram_512x32.sv" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v"

icarus register "$benches/rmf_register_tb.sv" "$rtl/rmf_reg_if.sv" "$rtl/rmf_regs.sv" "$rtl/rmf_sync.sv" \
  "$rtl/rmf_reset_sync.sv" "$rtl/rmf_combiner.sv" "$rtl/rmf_clock_gate.sv" "$rtl/rmf_sram_512x32.sv" \
  "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# The top needs Verilator, since Icarus does not take every unit
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module rmf_top_smoke_tb -Mdir "$work/top" "$benches/rmf_top_smoke_tb.sv" "$rtl"/rmf*.sv \
  "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" "${kit[@]}" \
  > "$work/top.build.log" 2>&1 || true
timeout 600 "$work/top/Vrmf_top_smoke_tb" > "$work/top.log" 2>&1 || true
check top "$work/top.log"

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures front end testbenches"
  exit 1
fi
echo "PASS front end testbenches"
