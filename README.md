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

![Routed layout, run 13](runs/13_routed.png)

The design is not signed off. RTL freeze is declared at commit 83f6c19, the
last change to `rtl/`, and the outline is frozen at 2,632.96 x 1,316.48 um
(the plan's Outline section). The flow carries a fix for each class of run
11's misses (the plan's section "Closure of the frozen design", review rows
R25 to R34). The latest full figures are still run 13's, `make signoff` in a
clean checkout of commit 4cfb821 (stopped before the routed repair stage and
finished by hand, see [runs/](runs/runs.rst)): it passes setup, hold, port
skew, the rtl check and the scan port buffers, and misses on routing, LVS
and antennas, on some slew and clock-pin slew, and on the ECO site's
density. Every miss is listed in `signoff/pending` with its figure and cause.

Two clean-checkout runs followed. Run 15 (commit 7fb8ce3) stopped in global
routing (GRT-0232 after the slew repair, review row R35). Run 16 (commit
38669a6) keeps the ECO site clear with placement blockages, which held it at
34.3% through global routing (44.2% on run 13's final database), and was in
the router's first pass at iteration 20 (980 violations) when this was
written. Its router spends most of its time on one part of the band east of
the register file, where small gates crowd met1 (review row R36).

The clip guard ECO revision exists as patches in `eco/` with its own
specification, model cases and bench, which pass in CI. `make signoff` now
builds and signs off both revisions, but it has not yet run to its end. The
database ECO and the views have been run only on a trial database routed
with four router iterations, as a test of the scripts (see the run 16
record).

## Targets and results

Figures from the sign-off run of run 13 (clean checkout of commit 4cfb821,
see above) unless another run is named. Slack is at ss_100C_1v60 for setup
and at every corner for hold, with 5% OCV and the specification's
uncertainties, on parasitics extracted from the routed layout. The SRAMs
have only a typical timing view, so paths through their pins are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup | 12.5 ns period, 0.4 ns uncertainty | +0.437 ns at ss | run 13 |
| Hold | 50 ps uncertainty, at every corner | +0.001 ns | run 13 |
| Port skew | port registers near the mean clock arrival | 0.323 ns against 0.5 ns | run 13 |
| Clock tree | | mean arrival at the port registers 4.77 ns at ss (5.57 in run 11); clock-pin slew 518 ps at tt against 150 ps on 256 of 5,941 pins | run 13 |
| Throughput | one cell per cycle | `bench_cycles_per_cell` 1.0 | run 13 |
| Latency | constant, at most 1,048 cycles | 1,046 in every run, spread 0 | run 13 |
| Size | about 36,000 cells | 56,413 cells after synthesis at `DOPPLER_REFS` 3, 66,733 routed with taps; 524,560 um2 of cells | run 13 |
| Utilization | 46% of the area left by macros and halos | 46.5% of 1,171,784 um2 (cells and taps, routed) | run 13 |
| Outline | 2:1, long edges north and south | die 2,632.96 x 1,316.48 um (3,466,239 um2), frozen | run 13 |
| Routing layers | met1 to met4 | no signal or supply shape on met5 | run 13 |
| Detailed route | no violation | 61 router markers, 27 shorts, at the SRAM faces against the supply pin shapes | run 13 |
| DRC | none | 4 markers (m4.2) at the same places | run 13 |
| LVS | clean | 2 shorts from the same cause | run 13 |
| Antennas | none | 170 nets over the ratio | run 13 |
| Slew and load | Liberty and SDC limits | 128 pins over 0.75 ns at ss, 1 SRAM output over its capacitance | run 13 |
| Static IR drop | 2% per rail, 6 mW per macro | 0.41% (7.5 mV), fed at the assumed met5 crossings | run 13 |
| Power | | 129.8 mW on the sustained workload | run 13 |
| Scan | full scan, seven clk_core chains and one clk_reg chain | 836/837/836/836/836/837/836 and 87 flops; `make scan-shift` passes every chain on the routed database | run 13 |
| Equivalence | final netlist equal to the synthesized one | pass | run 13 |
| Netlist against RTL | | pass | run 13 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run 13 |
| Coverage | 90% of lines and branches | 99.1% and 97.7% | run 13 |
| Sign-off | SIGNOFF PASS | not signed off: 21 checks pass; routing, lvs, drc, antenna, electrical and clock slew open | run 13 |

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
`DOPPLER_REFS` 3, 6 and 8 bench, and the clock latency report. It then
builds the clip guard revision on the base's final database (`make eco`) and
runs `signoff run signoff/rmf_eco.toml`, the scan shift, the floorplan check
(with the ECO site reported, not judged) and the four-state check on it
(`make signoff-eco`). It takes several hours and runs outside CI.
`make views` writes the hand-off views of a routed revision into
`build/flow/views/$(VARIANT)`: GDS, abstract LEF, Liberty and SPEF at ss, tt
and ff (each timing model in a session of its own), netlists with and
without supplies, a standalone SDC for each mode, and the pin and scan
tables. `make views VARIANT=eco` writes those of the clip guard revision
from its ECO database.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`groute`, `droute` (detailed routing alone), `route` (with the repair stage on
the routed database, `flow/route_eco.tcl`), `gds`, `clock-latency` (clock
latency by segment at each corner, after a sign-off run), `picture`, `picture-final`, `coverage`, `unit` (the
unit benches), `unit-eco` (the unit benches on the clip guard revision's
sources, brought to it by `eco/unit.patch`), `scan-shift` and `doppler-refs`. Every result is rebuilt from
the committed files, and `build/` holds all of it. A stage reruns when the
content of its inputs changes.

The SDCs set no slew limit on clock paths, so no clock-slew script of our own
is needed; sign-off's clock checks still apply.

## Open items

Every check that failed in run 13 is a row of `signoff/pending`, with its
figure and cause. In short:

- Routing, LVS and DRC: the block's met4 supply pin shapes still covered the
  straps that the grid script cuts back at the SRAM faces, so the router met
  them there (61 markers, 27 shorts, 2 LVS shorts, 4 DRC markers in run 13).
  The pins are cut back with the straps from commit 0458fd7, and
  `flow/pdn_check.tcl` now checks them too, but no run has routed it yet.
- Antennas: 170 nets after routing in run 13. The diodes placed at a first
  global route, before the flow's slew and timing repair, do not hold after
  detailed routing. Run 14's antenna round after routing found 159 nets and
  added 235 diodes; the router's second pass had not finished.
- Slew: 128 pins at ss in run 13 (1,240 in run 11), worst an SRAM address
  pin at 1.15 ns, and one SRAM read output at 32.6 fF against 27.6 fF.
- Clock-pin slew: 518 ps at tt on 256 pins. Leaf buffers in the band still
  drive read-capture registers on the other side of a macro row when all of a
  leaf's sinks sit there; from commit 41b80d2 such a buffer moves to its
  sinks and long clock nets are buffered.
- The ECO site was 44.2% dense on run 13's final database against 35 +- 5,
  because the members' padding did not keep repair buffers and antenna
  diodes out. From commit 38669a6 its free stretches carry placement
  blockages, and run 16 held it at 34.3% through global routing; no final
  database has it yet.
- The router's first pass in run 16 spent most of its hours on one part of
  the band east of the register file (x 2,000 to 2,200 um, y 700 to 900 um),
  where about 3,200 small gates at 60% density crowd met1 (review row R36).
  A fix (a free site beside each nand2_1, nor2_1 and inv_1) is proposed and
  not yet judged. The first global route also clears its overflow only late
  in its extra iterations, and run 15 stopped there (review row R35).
- The routed repair stage (`flow/route_eco.tcl`, `make route ROUTE_ECO=1`)
  works up to its detailed route, which on run 12 restarted from about 52,000
  violations, as long as a full route, and met pins without access
  (DRT-1231). It is left out of `make signoff` until that is understood.
- The clock insertion delay is reported by segment (`make clock-latency`,
  integration notes). The buffer at each clock pin took about 0.8 ns off
  (4.77 ns at ss in run 13); the padding in front of early clock gates and
  the depth below the large gates remain.
- `make signoff` from a clean checkout has not run in one go to the end: run
  13 was stopped before the routed repair stage and finished by hand, run
  14 had not finished when its session ended, run 15 stopped in global
  routing and run 16 was in detailed routing when this was written. No run of this flow has been
  recorded with `signoff run --record`; `runs/signoff.csv` holds run 11.
- Moving leaf buffers to their sinks (run 14) made port registers early, and
  their balancing raised the mean arrival at the tree to 5.74 ns at ss,
  against 4.83 ns in run 13.
- The band between the macro rows has about as many horizontal tracks (met1
  and met3 only) as its nets need, so the router needs all 30 iterations.
  Global routing uses at most 54% of the band's met1 tracks and 83% of its
  met3 tracks across any 260 um cut (run 12).
- Mutant 94 (`write_rel` without reset in the line delay) survived run 13 in
  both revisions, since it changes only `out_tdata` of empty slots after a
  core reset, which the specification left open. The specification now says
  what those slots carry (Output word section), every run checks that their
  CUT holds from the ninth slot on, and `+test=resets` checks the whole word
  after a reset in a map's fourth line. The mutants check with
  `--only lock,design,bench,mutants,coverage` now catches it in both
  revisions (30 of 30, 20 of 20 in control); no full sign-off run has been
  made since.
- The specification had a pause delay the words of 1,045 cells in flight,
  and the RTL delays 1,043 (replay `pause_deep`, review row R33). The
  specification and model now give 1,043, and the RTL is unchanged.
- `+test=resets` checks the register port's 15-cycle hold-off after a core
  reset (acknowledged 352 ns after `rst_core_n` rises). The plan does not say
  from which edge the 15 cycles count, so the bench checks only the bound
  that holds either way.
- Gate-level simulation with the new per-cycle output checks has run only
  on run 16's synthesized netlist and its trial database's final netlist
  (`signoff run --only gatesim`: 24 of 24 items pass), not on a signed-off
  database.
- `make unit-eco` runs the unit benches on the clip guard revision. Three
  hand-made faults in its new logic pass them (`gather_map_end` without
  `advance`, `map_end` without `advance_late` or without `result_valid`),
  since each shows only under inputs that the benches, like the
  specification, never drive. The unit benches check the CLIP flags with
  hand-driven inputs, and only the top-level ECO bench checks the whole
  clip path.
- The signoff bench is built without assertions, so the line delay's port
  assertions run only in its unit bench (`tests/unit/back`).
- `make scan-shift` checks chain lengths and data, not the order of the flops
  in a chain, and runs shift only, with the SRAMs as stubs.
- The clip guard's database ECO (`make eco`, `flow/eco.tcl`) has run to
  its end only on run 11's routed database. There it proved the patched
  database equal to the resynthesized netlist (9,041 pins), hung the 8 new
  flops on ungated `clk_core` leaves, stitched them into chains 3 and 4
  (scan shift passes), moved and resized no cell, rerouted 354 nets without
  a router marker on them, and left the gather region's worst setup slack at
  1.102 ns at ss. It added 175 cells against the limit of 150 (113 logic, 62
  antenna diodes), left 4 new antenna nets, and took the ECO site to 45.0%.
  On run 16's trial database (routed with four router iterations only) the
  current flow added 131 logic cells, moved none, put the 8 flops on
  ungated `clk_core` leaves and into chains 2 and 3, and then its router
  started on every violation left in that base, so it was stopped
  (run 16 trial record in runs/). With 131 logic cells, at most 19
  antenna diodes fit under the limit. The ECO's sign-off
  (`signoff/rmf_eco.toml`) and release 1.0 are not done.
- `make views` built all sixteen views from the same trial database, with
  no machine path in the SDCs, LEF or Liberty. No view is committed and no
  `[[rebuilt]]` entry exists yet, since no signed-off database exists.
