#!/usr/bin/env bash
# Four-state simulation of a netlist of rmf in Icarus: run.sh NETLIST
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist}
work=build/four_state
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p $work

[ -f "$netlist" ] || { echo "four-state: no netlist $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "four-state: no iverilog"; exit 1; }

# Run-time SRAM models without their access messages, which Icarus cannot elaborate
for view in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -e 's/\$display(.*);/;/' $srams/$view.v > $work/$view.v
done

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $work/sim.vvp -s rmf_four_state_tb \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v \
  $work/sky130_sram_1kbyte_1rw1r_32x256_8.v $work/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "$netlist" tests/four_state/rmf_four_state_tb.sv > $work/build.log 2>&1 \
  || { grep -v "sorry: constant selects" $work/build.log | tail -20; echo "four-state: build failed"; exit 1; }

timeout 600 vvp -n $work/sim.vvp > $work/run.log 2>&1 || true
grep "FOUR-STATE" $work/run.log | tail -5
grep -q "^FOUR-STATE PASS" $work/run.log && ! grep -q "FOUR-STATE FAIL" $work/run.log
