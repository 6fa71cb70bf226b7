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

![Routed layout, run 11](runs/11_routed.png)

The design is not signed off. RTL freeze is declared at commit 83f6c19, the
last change to `rtl/`, and the outline is frozen at 2,632.96 x 1,316.48 um
(the plan's Outline section). The last whole sign-off run (run 11 in
[runs/](runs/runs.rst), recorded in `runs/signoff.csv`) ended SIGNOFF OPEN,
and every check that failed is listed in `signoff/pending` with its figure and
cause. The flow now carries a fix for each class of those misses (the plan's
section "Closure of the frozen design", review rows R25 to R33). Run 12, the
first run with them, has reached global routing; its detailed route and
sign-off have not been run, so the figures below are still run 11's.

The clip guard ECO revision exists as patches in `eco/` with its own
specification, model cases and bench, which pass in CI. Its database ECO and
sign-off are not done yet.

## Targets and results

Figures from the whole sign-off run of run 11 unless another run is named.
Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% OCV
and the specification's uncertainties, on parasitics extracted from the
routed layout. The SRAMs have only a typical timing view, so paths through
their pins are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup | 12.5 ns period, 0.4 ns uncertainty | -0.966 ns at ss on 1 of 13,205 endpoints (a diode-loaded net); shift mode +15.57 ns | run 11 |
| Hold | 50 ps uncertainty, at every corner | -0.071 ns at tt, -0.066 ns at ff, 5 endpoints on one scan path | run 11 |
| Port skew | port registers near the mean clock arrival | 0.522 ns against 0.5 ns (7 of 113 port registers) | run 11 |
| Clock tree | | latency 5.57 ns at ss; clock-pin slew 854 ps at tt against 150 ps on 252 of 5,943 pins | run 11 |
| Throughput | one cell per cycle | `bench_cycles_per_cell` 1.0 | run 11 |
| Latency | constant, at most 1,048 cycles | 1,046 in every run, spread 0 | run 11 |
| Size | about 36,000 cells | 56,673 cells after synthesis at `DOPPLER_REFS` 3, 65,443 placed; 502,834 um2 of cells | run 11 |
| Utilization | 46% of the area left by macros and halos | 44.6% of 1,171,784 um2 (cells and taps, routed) | run 11 |
| Outline | 2:1, long edges north and south | die 2,632.96 x 1,316.48 um (3,466,239 um2), frozen | run 11 |
| Routing layers | met1 to met4 | no signal or supply shape on met5 | run 11 |
| Detailed route | no violation | 34 router markers and 8 shorts, all where supply straps meet SRAM pin faces | run 11 |
| DRC | none | 29 markers, all in the block's supply stubs and strap ends | run 11 |
| LVS | clean | 1 short (VPWR, VGND and one SRAM address net) | run 11 |
| Antennas | none | 196 nets over the ratio (repair after routing not yet run) | run 11 |
| Slew and load | Liberty and SDC limits | 1,240 pins over 0.75 ns at ss, 1 over capacitance, 2 scan ports unbuffered | run 11 |
| Static IR drop | 2% per rail, 6 mW per macro | 0.27% (4.9 mV), fed at the assumed met5 crossings | run 11 |
| Power | | 129.6 mW on the sustained workload (83.3 mW in the macros) | run 11 |
| Scan | full scan, seven clk_core chains and one clk_reg chain | 837/836/837/836/837/836/837 and 87 flops; `make scan-shift` passes every chain on the routed database | run 11 |
| Equivalence | final netlist equal to the synthesized one | pass | run 11 |
| Netlist against RTL | | 253 of 6,115 registers differ, all in two-dimensional register arrays; cause not found | run 11 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run 11 |
| Coverage | 90% of lines and branches | 99.1% and 97.4% | run 11 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 21 checks pass, 8 open | run 11 |

Cell counts are far above the planned 36,000 because the mapping averages
6.5 um2 a cell. `DOPPLER_REFS` is 3, the accepted value (3 to 8) that comes
nearest that count, as the plan's Floorplan section explains. The design is
flat, so `rmf` is the only level and sign-off's own timing is the flat
timing.

## Documents

- `doc/interface.rst`: the specification of ports, streams, arithmetic,
  registers, resets and contention.
- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/integration.rst`: integration notes (views, pins, power and the
  assumed met5 mesh, clocks, modes).
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `runs/`: the run table and a record of each run that decided something.
- `model/`: the bit-exact reference model and the generator of `tests/cases/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3 and the sky130A
kit in `$PDK_ROOT` (cells and SRAM macros). Only `SIGNOFF PASS` from
`signoff run signoff/rmf.toml` signs the block off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs:

- `make model`: the model's self-tests and a check that `tests/cases/` equals a
  fresh generation;
- `make bench`: `signoff run signoff/rmf.toml --only lock,design,bench,mutants,coverage`;
- `make bench-eco`: the same on the clip guard revision
  (`signoff/rmf_eco.toml`), whose sources `make eco-sources` writes into
  `build/eco/src` from `rtl/`, `tb/` and the patches in `eco/`;
- `make ci-flow`: synthesis, floorplan and placement, with the constraint,
  macro and supply checks in both modes, then `make check-floorplan`, which
  holds the placed design to the floorplan and scan targets;
- `make early`: `signoff run --early` on the placed database;
- `make four-state`: an Icarus simulation of the synthesized netlist in which
  no control output may be unknown after reset.

`make signoff` rebuilds every result from the committed files to GDS, writes
the IR-drop feed points (`signoff/rmf_power.toml`, from
`flow/power_sources.tcl`), runs `signoff run signoff/rmf.toml` and then the
project's own scripts: the scan shift simulation on the final database, the
floorplan check on the final database, the four-state check and the
`DOPPLER_REFS` 3, 6 and 8 bench. It takes about two hours and runs outside CI.
`make views` writes the hand-off views (GDS, LEF, Liberty at each corner,
netlist, SPEF and the mode SDCs) into `build/flow/views`.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`groute`, `droute` (detailed routing alone), `route` (with the repair stage on
the routed database, `flow/route_eco.tcl`), `gds`, `clock-latency` (clock
latency by segment at each corner, after a sign-off run), `picture`, `picture-final`, `coverage`, `unit` (the
unit benches), `scan-shift` and `doppler-refs`. Every result is rebuilt from
the committed files, and `build/` holds all of it. A stage reruns when the
content of its inputs changes.

The SDCs set no slew limit on clock paths, so no clock-slew script of our own
is needed; sign-off's clock checks still apply.

## Open items

Every check that failed in run 11 is a row of `signoff/pending`, with its
figure and cause. The fixes below are in the flow, but no routed run has
measured them yet.

- Supply wiring: the band straps now end at the halo edge and no stub runs
  under the other rail's strap. `flow/pdn_check.tcl` stops the floorplan step
  on such a fault (206 on run 11's database, none on run 12's grid).
- Long nets: the antenna diodes are placed at a first global route, before
  the flow's slew and timing repair, with a 20% ratio margin, and wires over
  500 um are buffered after the clock tree. Run 12 placed 1,736 diodes and
  438 jumpers there.
- The post-route repair stage (`flow/route_eco.tcl`) has been tried only on
  run 11's routed database. Its timing repair and antenna repair ran (38
  cells, 378 diodes), but the detailed route of the touched nets then stopped
  on non-orthogonal wires (DRT-1010) of nets that the stage did not touch.
  The cause is not found, so `make route` may stop there.
- Clock tree: long leaves are split by region and the port registers are
  held within 0.2 ns of the mean arrival. The insertion delay (5.84 ns mean at
  ss in run 11, 4.45 ns of it in the trunk from the west pin to the clock
  gates, over 12 cells on average) is reported by segment but not yet
  reduced.
- The rtl check's 253 differing registers came from synthesis, which widened
  small register arrays (`u_cfar.rank_3`, `u_resampler` `sample`,
  `partial_low`, `partial_high`) into rows, so a flip-flop named `rank_3[1][0]`
  held the RTL's `rank_3[4][0]`. Traced by hand and proved register by
  register, the netlist was right. `flow/synth_names.tcl` now maps the arrays
  to flip-flops before synthesis can widen them, and the rtl check passes on
  a synthesized netlist with it (6,093 of 6,107 next states proved, the other
  14 constant bits on random runs). It has not yet been run on a routed
  database.
- The band between the macro rows has about as many horizontal tracks (met1
  and met3 only) as its nets need, so the router needs all 30 iterations
  (run 09, run 11). A floorplan with more horizontal room needs a change of
  the plan and its review.
- Mutant 94 (`write_rel` without reset in the line delay) survives in both
  revisions. The specification states what the output registers carry while
  `out_tvalid` is low, and the bench checks it every cycle, but the mutant
  changes only `out_tdata` of empty slots after a core reset, which comes
  from old line-delay contents and is not specified.
- The specification had a pause delay the words of 1,045 cells in flight,
  and the RTL delays 1,043 (replay `pause_deep`, review row R33). The
  specification and model now give 1,043, and the RTL is unchanged.
- `+test=resets` checks the register port's 15-cycle hold-off after a core
  reset (acknowledged 352 ns after `rst_core_n` rises). The plan does not say
  from which edge the 15 cycles count, so the bench checks only the bound
  that holds either way.
- Gate-level simulation has not been run with the new per-cycle output
  checks, and the unit benches (`tests/unit`) have not been brought to the
  ECO revision (the gather, resampler, register and top-smoke benches need
  its new ports and ID).
- The signoff bench is built without assertions, so the line delay's port
  assertions run only in its unit bench (`tests/unit/back`).
- `make scan-shift` checks chain lengths and data, not the order of the flops
  in a chain, and runs shift only, with the SRAMs as stubs.
- The clip guard's database ECO (`make eco`), its sign-off
  (`signoff/rmf_eco.toml`), the view sets of both revisions and release 1.0
  are not done.
- The full `make signoff` from a clean checkout has not been run in one go.
