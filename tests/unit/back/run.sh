#!/bin/sh
# Build and run the back-end unit testbench: run_unit.sh DOPPLER_REFS [SEED]
cd /work/main
D=${1:-6}
SEED=${2:-1}
OUT=build/back/unit_d$D
mkdir -p $OUT
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/10ps --top-module tb_back -GDOPPLER_REFS=$D -GSEED=$SEED \
  --Mdir $OUT/obj -o tb_back \
  tests/unit/back/tb_back.sv rtl/rmf_lr_input.sv rtl/rmf_line_delay.sv rtl/rmf_slot_delay.sv \
  rtl/rmf_cfar.sv rtl/rmf_output.sv rtl/rmf_clock_gate.sv rtl/rmf_sram_256x32.sv \
  build/back/models/sky130_fd_sc_hd__sdlclkp_4.v build/back/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  > $OUT/build.log 2>&1 || { echo "build failed"; tail -30 $OUT/build.log; exit 1; }
timeout 1200 $OUT/obj/tb_back > $OUT/run.log 2>&1
status=$?
tail -40 $OUT/run.log
if grep -q "WARNING: Writing and reading" $OUT/run.log; then echo "macro model reported a read and write of one word"; exit 1; fi
[ $status -eq 0 ] && grep -q "^PASS" $OUT/run.log
