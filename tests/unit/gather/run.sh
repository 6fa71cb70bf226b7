#!/bin/sh
# Unit bench of the gather and tile fill, in Verilator and in Icarus.
# Run from the repository root. Work files go to build/gather/unit.
set -e
work=build/gather/unit
mkdir -p $work
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources="rtl/rmf_gather.sv rtl/rmf_tile_fill.sv rtl/rmf_sram_256x32.sv rtl/rmf_clock_gate.sv"
status=0

# Verilator, kit SRAM model as installed
rm -rf $work/verilator
verilator --binary --timing --assert -j 4 --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique -Mdir $work/verilator --top-module tb_rmf_gather \
  tests/unit/gather/tb_rmf_gather.sv $sources $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram > $work/verilator_build.log 2>&1 \
  || { echo "FAIL verilator build, see $work/verilator_build.log"; exit 1; }
$work/verilator/Vtb_rmf_gather +verilator+rand+reset+2 > $work/verilator.log 2>&1 || true
grep "^PHASE\|^RESULT\|^ERROR" $work/verilator.log || true
grep -q "^PASS" $work/verilator.log && echo "verilator PASS" || { echo "verilator FAIL"; status=1; }

# Icarus needs the SRAM memory declared before use, so it reads a copy
sed -e '/^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' $sram > $work/sram_model.v
rm -f $work/tb.vvp
iverilog -g2012 -gassertions -DFUNCTIONAL -DUNIT_DELAY= -o $work/tb.vvp tests/unit/gather/tb_rmf_gather.sv $sources \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v $work/sram_model.v > $work/icarus_build.log 2>&1 \
  || { echo "FAIL icarus build, see $work/icarus_build.log"; exit 1; }
vvp -n $work/tb.vvp > $work/icarus.log 2>&1 || true
grep -q "^PASS" $work/icarus.log && echo "icarus PASS" || { echo "icarus FAIL"; status=1; }
exit $status
