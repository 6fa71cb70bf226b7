#!/bin/sh
# Unit bench of the long-range input, line delay, CFAR and output register: run.sh [DOPPLER_REFS] [SEED]
# Run from the repository root. Work files go to build/back/unit_dD.
set -e
D=${1:-3}
SEED=${2:-1}
work=build/back/unit_d$D
mkdir -p $work
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The kit SRAM model prints every access, so the bench reads a quiet copy
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $sram > $work/sram_model.v

rm -rf $work/obj
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/10ps --top-module tb_back -GDOPPLER_REFS=$D -GSEED=$SEED \
  --Mdir $work/obj -o tb_back \
  tests/unit/back/tb_back.sv rtl/rmf_lr_input.sv rtl/rmf_line_delay.sv rtl/rmf_slot_delay.sv \
  rtl/rmf_cfar.sv rtl/rmf_output.sv rtl/rmf_clock_gate.sv rtl/rmf_sram_256x32.sv \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v $work/sram_model.v \
  > $work/build.log 2>&1 || { echo "FAIL build, see $work/build.log"; exit 1; }

status=0
timeout 1200 $work/obj/tb_back > $work/run.log 2>&1 || status=$?
tail -5 $work/run.log
if grep -q "WARNING: Writing and reading" $work/run.log; then
  echo "FAIL the SRAM model saw a read and a write of one word"
  exit 1
fi
[ $status -eq 0 ] && grep -q "^PASS" $work/run.log
