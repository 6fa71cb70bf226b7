# rmf: range-Doppler map fuser

`rmf` fuses the long-range map from the FFT engine with the short-range map
from the map DMA and runs an ordered-statistic CFAR on the result. The
short-range map is resampled onto the long-range grid (16-phase, 4-tap
polyphase in range, linear in Doppler), the two are added as a weighted
noncoherent sum with per-range gains, and every fused cell is tested against
the k-th ranked of its range and Doppler references. One tested cell leaves
per `clk_core` cycle (80 MHz), 1,046 cycles after its long-range cell arrived.
The block is flat in sky130hd, with nine SRAM macros: four tile banks, four
line-delay memories and the gain table.

![Layout after the clock tree, run 04](runs/04_clock_tree.png)

The design is not signed off. It has been placed on its floorplan and has a
clock tree and is globally routed without overflow, but the first detailed
route did not converge (run 07), so there is no routed database, GDS or full
sign-off run yet. RTL freeze has not been declared.

## Targets and results

Figures from the runs in [runs/](runs/runs.rst): run 03 (commit 64d1a47,
placement) and run 04 (commit faff473, clock tree), and from the signoff
bench, mutants and coverage at commit 5152424. Slack is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, with 5% OCV and the specification's
uncertainties, on placement parasitics. The SRAMs have only a typical timing
view, so paths through their pins are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup | 12.5 ns period | no negative slack in func after the clock tree (not routed); WNS -0.028 ns after placement in run 03 | run 04 |
| clk_reg setup | 50 ns period | +24.2 ns after the clock tree | run 04 |
| Hold | 50 ps uncertainty, at ss and ff | -0.003 ns at ff after the clock tree | run 04 |
| Clock skew | | about 0.54 ns of register arrivals (1st to 99th percentile) at ss | run 04 |
| Global route | no overflow | 0 overflow; setup +0.070 ns at ss and hold +0.051 ns at ff after repair on global-route parasitics | run 06 |
| Throughput | one cell per cycle | `bench_cycles_per_cell` 1.0 | signoff bench |
| Latency | constant, at most 1,048 cycles | 1,046 in every run, spread 0 | signoff bench |
| Size | about 36,000 cells | 57,092 cells after synthesis at `DOPPLER_REFS` 3 (0.37 mm2) | run 03 |
| Utilization | 46% of the area left by macros and halos | 45.8% | run 04 |
| Outline | 2:1 | die 2,632.96 x 1,316.48 um | run 03 |
| Routing layers | met1 to met4 | `MAX_ROUTING_LAYER` met4, no met5 shape | run 03 |
| Scan | full scan, seven clk_core chains and one clk_reg chain | 837/836/837/836/837/836/837 and 87 flops; `make scan-shift` passes every chain on the placed database | run 04 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% and 97.4% | signoff coverage |
| Static IR drop | 2% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run in full | |

Cell counts are far above the planned 36,000 because the mapping averages
6.5 um2 a cell. `DOPPLER_REFS` is 3, the accepted value (3 to 8) that comes
nearest that count, as the plan's Floorplan section explains.

## Documents

- `doc/interface.rst`: the specification of ports, streams, arithmetic,
  registers, resets and contention.
- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `runs/`: the run table and a record of each run that decided something.
- `model/`: the bit-exact reference model and the generator of `tests/cases/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the sky130A kit in
`$PDK_ROOT` (cells and SRAM macros). Only `SIGNOFF PASS` from `signoff run
signoff/rmf.toml` signs the block off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs:

- `make model`: the model's self-tests and a check that `tests/cases/` equals a
  fresh generation;
- `make bench`: `signoff run signoff/rmf.toml --only lock,design,bench,mutants,coverage`;
- `make ci-flow`: synthesis, floorplan and placement, with the constraint,
  macro and supply checks in both modes, then `make check-floorplan`, which
  holds the placed design to the floorplan and scan targets;
- `make early`: `signoff run --early` on the placed database;
- `make four-state`: an Icarus simulation of the synthesized netlist in which
  no control output may be unknown after reset.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`groute`, `picture`, `coverage`, `unit` (the unit benches), `scan-shift`
(patterns through every chain of the placed netlist) and `doppler-refs` (the
bench on model cases at `DOPPLER_REFS` 3, 6 and 8). Every result is rebuilt from the
committed files; `build/` holds all of it. A stage reruns when the content of
its inputs changes.

## Open items

- Detailed routing does not converge: the met1 reserve that global route
  needed leaves the band too little met1 (run 07). Detailed routing, antenna
  repair, GDS, IR drop and the full sign-off run are still to come, and with
  them `signoff/pending`.
- Hold at ff was 3 ps short after the clock tree (run 04); repair at global
  route left +0.051 ns (run 06).
- The signoff bench is built without assertions, so the line delay's port
  assertions run only in its unit bench (`tests/unit/back`).
- Three mutants survive without a test that shows them (the bars are met):
  `advance` stuck at 1 in the gather's `fill_map_start`, the line delay's
  `write_rel` without reset, and `cell_line_first` inverted in the gather's
  slot protection update. No port-visible difference was found for them.
- The bench does not show the register port's 15-cycle hold-off after a core
  reset; only the register unit bench (`tests/unit/front`) does.
- `make scan-shift` checks chain lengths and data, not the order of the flops
  in a chain, and runs shift only, with the SRAMs as stubs.
