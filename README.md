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

![Routed layout of the base, run 36](runs/36_routed.png)

RTL freeze stands at commit afe2b2c, the last change to `rtl/`, and the
outline is frozen at 2,632.96 x 1,316.48 um (the plan's Outline section).
Freeze moved there from commit 83f6c19 for the mends of three stream faults.

## Status

Both revisions of this commit are signed off. Run 36 (`runs/36_signoff.rst`)
laid them out by `make signoff` on run 35's build from a clean checkout,
resumed at the last-fix stage, and `signoff run signoff/rmf.toml --record`
and `signoff run signoff/rmf_eco.toml --record` on this commit's views and
pending rows both ended SIGNOFF PASS (30 and 31 checks). The clip guard
netlist is proven equivalent to the synthesized patched RTL (`equiv`) and
to the patched RTL (`rtl`), and its own proof found 0 of 9,064 pins
different. Of the project's own scripts, the scan shift, the floorplan
check, the four-state check, `DOPPLER_REFS` 3/6/8 and `make eco-frozen`
pass; `make clock-latency` misses the plan's 4.0 ns mean at ss (4.382 ns,
row `clock-latency` of `signoff/pending`).

Changes since release 1.0 (commit 1c8227c, run 32), which still builds from
its commit:

- Three stream faults are mended in `rtl/`, each with directed bench cases
  that fail on release 1.0 and pass now: a map that pauses during the
  previous map's flush and falls behind it (`flush_pause_lag`,
  `flush_pause_lags`), a short map that ends inside the previous map's
  flush (`short_map_in_flush`, `short_maps_in_flush`), and the range
  position, which now wraps mod 2**17 with the late test and the fill's
  protection kept true across the wrap (`range_wrap`, `range_wrap_late`,
  `range_wrap_busy`). The clip guard's patch keeps each map's clip flag
  with its map when a short map ends inside a flush
  (`eco_short_map_clip`).
- The `clk_core` tree is built by script to a plan (the plan's Clocks
  section): eight cells on every path from the pin, sized for the slew
  limits at ss on the placement estimate. `make clock-latency` reports it
  by segment and fails at ss above a 4.0 ns mean or a 1.0 ns window.
- The shift mode no longer holds `scan_en` and `scan_mode` by case
  analysis, so sign-off times both pins against both clocks; the shift
  SDCs of the views carry their budgets.
- The clip guard revision's `[frozen]` table keeps the clock tree, with
  the new flops' sinks as named exceptions, and `make eco-frozen` holds its
  macros and power grid to the base's.
- The routed repair frees a tie cell that a diode abuts before it
  legalizes (run 35 stopped there once), and the last-fix stage gives nets
  that its own reroutes push over a limit one more sizing round (run 35
  ended with 4 pins over 0.75 ns at ss).
- The locked limits add two goals for both revisions, `cell_area_um2` at
  most 531,000 and `power_mw` at most 130.0.

No ECO or metal-change script became unused with the new layout: the clip
guard ECO (`flow/eco*.tcl`, `eco/`) and the routed repair and last-fix
stages all run on it. The one flow script that the new tree replaced, the
tree-padding stage `flow/clock_balance.tcl` of the base, was removed at
commit a77cfd8 and runs at release 1.0's commit 1c8227c.

| Revision | Closed | Open | Source |
|---|---|---|---|
| Base (ID revision 0x01, ships) | SIGNOFF PASS, 30 checks: setup +0.291 ns at ss, hold +0.053 ns at ff, clock-pin slew 114.8 ps at tt, no pin over a limit, 518,517 um2, 129.6 mW, IR drop 0.41%; scan shift, floorplan check (46.0%), four-state and `DOPPLER_REFS` 3/6/8 pass | clock latency: mean 4.382 ns at ss against the plan's 4.0 (window 0.877 ns, met) | run 36 |
| Clip guard ECO (ID revision 0x02) | SIGNOFF PASS, 31 checks: setup +0.165 ns at ss, hold +0.053 ns at ff, clock-pin slew 117.3 ps at tt, no pin over a limit, 520,337 um2, 129.7 mW; 139 cells added (goal 150), 59 moved (goal 400); frozen with the clock tree and `make eco-frozen` pass; scan shift, floorplan check and four-state pass | clock tree as the base's (not measured apart) | run 36 |

## Targets and results

Figures from run 36 unless another run is named. Slack is at ss_100C_1v60
for setup and at every corner for hold, with 5% OCV and the specification's
uncertainties, on parasitics extracted from the routed layout. The SRAMs
have only a typical timing view, so paths through their pins are estimates.

| Target | Specification | Measured, base | Measured, clip guard |
|---|---|---|---|
| clk_core setup | 12.5 ns period, 0.4 ns uncertainty | +0.291 ns at ss | +0.165 ns at ss |
| Hold | 50 ps uncertainty, at every corner | +0.053 ns at ff | +0.053 ns at ff |
| Port skew | port registers within 0.5 ns of the mean clock arrival | 0.247 ns at ss over the 111 functional port registers of clk_core (0.438 ns over all its registers in shift, limit 1.2) | 0.248 ns at ss (0.446 ns in shift) |
| Clock-pin slew | at most 150 ps at tt | 114.8 ps, no pin over | 117.3 ps, no pin over |
| Slew and load | 0.75 ns and the Liberty loads | no pin over at any corner (worst 0.737 ns at `u_combiner.gain_table.macro/addr1[7]` at ss) | no pin over (worst 0.737 ns, the same pin) |
| Clock insertion (plan) | mean at most 4.0 ns, window at most 1.0 ns at ss | mean 4.382 ns (late, with the 5% derate; 4.173 ns mean of early and late), window 0.877 ns: **miss** | not run |
| Throughput | one cell per cycle | `bench_cycles_per_cell` 1.0 | 1.0 |
| Latency | constant, at most 1,048 cycles | 1,046 in every run, spread 0 | 1,046, spread 0 |
| Cell area (goal) | at most 531,000 um2 | 518,517 um2 | 520,337 um2 |
| Power (goal) | at most 130.0 mW, sustained workload | 129.6 mW (clock network 16.9, registers 16.8, combinational 12.6, macros 83.3 with the 6 mW assumption) | 129.7 mW |
| Size | about 36,000 cells | 52,917 cells after synthesis at `DOPPLER_REFS` 3, 64,921 placed with taps | |
| Utilization | 46 +- 2% of the area left by macros and halos | 46.0% (cells and taps, routed) | 46.1% |
| Outline | 2:1, long edges north and south | die 2,632.96 x 1,316.48 um (3,466,239 um2), frozen | same |
| Routing layers | met1 to met4 | no signal or supply shape on met5 | same |
| Detailed route, DRC, LVS, antennas | none | 0 router violations, DRC and LVS clean, no antenna | 0 router violations, DRC and LVS clean, no antenna |
| Static IR drop | 2% per rail, 6 mW per macro | 0.41% (7.46 mV), fed at the assumed met5 crossings | 0.41% (7.46 mV) |
| Scan | full scan, seven clk_core chains and one clk_reg chain | 837 x 7 and 87 flops, shift passes | 838/838/839/839/840/839/838 and 87 flops, shift passes |
| ECO site | 35 +- 5% until the ECO | 35.6%, every member inside | released to the ECO |
| ECO disturbance (goals) | at most 150 cells added, 400 moved | | 139 added, 59 moved (3 removed, 65 resized) |
| ECO gather region | setup slack before and after | | worst setup slack at ss 0.921 ns before, 0.604 ns after (the ECO's own extraction) |
| Frozen | macros, pins, power grid, clock tree | | ports, pins, pin order, outline and clock tree unchanged (sign-off); macros and 42,842 grid wires and vias unchanged (`make eco-frozen`) |
| Equivalence | final netlist equal to the synthesized one (ECO: to the patched RTL) | pass | pass, and the ECO's own proof: 0 of 9,064 pins differ |
| Netlist against RTL | | pass | pass (14 of 6,130 register points on 64 random runs of 20,000 cycles) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 99.4% and 97.9% | 99.6% and 98.3% |
| Four-state reset | no control output unknown | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

Cell counts are far above the planned 36,000 because the mapping averages
about 6.5 um2 a cell. `DOPPLER_REFS` is 3, the accepted value (3 to 8) that
comes nearest that count, as the plan's Floorplan section explains. The
design is flat, so `rmf` is the only level and sign-off's own timing is the
flat timing.

## Documents

- `doc/interface.rst`: the specification of ports, streams, arithmetic,
  registers, resets and contention.
- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/integration.rst`: integration notes (views, pins, power and the
  assumed met5 mesh, clocks, modes).
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `runs/`: the run table and a record of each run that decided something.
- `views/base/`: the base revision's hand-off views from run 36 (generated by
  `make views`, checked against a fresh build by sign-off); `views/eco/`: the
  clip guard revision's from run 36 (`make views VARIANT=eco`).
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
`flow/power_sources.tcl`), builds the hand-off views, runs `signoff run
signoff/rmf.toml --record` (which compares the committed views in
`views/base` with the fresh ones) and then the project's own scripts: the
scan shift simulation on the final database, the floorplan check on the
final database, the four-state check and the `DOPPLER_REFS` 3, 6 and 8
bench, and the clock latency report. It then builds the clip guard revision
on the base's final database (`make eco`), its views, and runs `signoff run
signoff/rmf_eco.toml --record`, `make eco-frozen` (the macros and every
special wire and via of the power grid against the base's final database),
the scan shift, the floorplan check (with the ECO site reported, not judged)
and the four-state check on it (`make signoff-eco`). It takes several hours and runs outside CI. The routed
repair stage (`flow/route_eco.tcl`) and the last-fix stage after it
(`flow/route_fix.tcl`: SRAM read nets routed first on straight guides,
repeaters where a stronger driver is not enough, and a last sizing round on
its final extraction for nets that its own reroutes and diodes push over a
limit) are part of it;
`ROUTE_ECO=0` and `ROUTE_FIX=0` skip them.
`make views` writes the hand-off views of a routed revision into
`build/flow/views/$(VARIANT)`: GDS, abstract LEF, Liberty and SPEF at ss, tt
and ff (each timing model in a session of its own), netlists with and
without supplies, a standalone SDC for each mode, and the pin and scan
tables. `make views VARIANT=eco` writes those of the clip guard revision
from its ECO database.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`groute`, `droute` (detailed routing alone), `route` (the repair stage on
the routed database, `flow/route_eco.tcl`, unless `ROUTE_ECO=0`, the
last-fix stage, `flow/route_fix.tcl`, unless `ROUTE_FIX=0`, then fillers),
`gds`, `clock-latency` (clock
latency by segment at ss, tt and ff after a sign-off run; it stops at ss
when a target there is missed), `eco-frozen`, `picture`, `picture-final`, `coverage`, `unit` (the
unit benches), `unit-eco` (the unit benches on the clip guard revision's
sources, brought to it by `eco/unit.patch`), `scan-shift` and `doppler-refs`. Every result is rebuilt from
the committed files, and `build/` holds all of it. A stage reruns when the
content of its inputs changes. The stage checksums name their inputs by
absolute path, so a checkout at another path builds every stage again.

The SDCs set no slew limit on clock paths, so no clock-slew script of our own
is needed; sign-off's clock checks still apply.

## Open items

`signoff/pending` holds one row of the project's own scripts and one
'tool:' row, and none of either sign-off:

- `clock-latency`: the `clk_core` insertion delay misses the plan's mean of
  4.0 ns at ss (4.382 ns late with the 5% derate, 4.173 ns as the mean of
  early and late; window 0.877 ns, within its 1.0 ns). The trunk takes
  about 3.2 ns to the taps in six clkbuf_16 stages, and the centre and half
  drivers' nets, about 1,300 and 1,000 um on the default rule, run at 0.53
  to 0.60 ns of slew and take 0.69 to 0.81 ns each. Run 34's tree met the
  mean (3.39 ns) without the repeater and the half drivers, but missed the
  slew limits and the window. A wider rule on the trunk nets would cut
  their delay; the double-width rule of run 33 broke the spine nets in the
  incremental routes after detailed routing (DRT-0206). The chip must match
  the figures of the integration notes for the FFT engine.
- `eco-frozen` ('tool:'): sign-off's `[frozen]` table has no item that
  holds the macros or the power grid alone, so `make eco-frozen` compares
  them with the base's final database. It passes on runs 34, 35 and 36, and
  failed on copies with one macro moved by 0.46 um and one `VGND` wire
  removed.

Weaknesses that stand:

- `make clock-latency` stops at ss when a target there is missed, so `make
  signoff` reports no tt or ff split; the integration notes give those from
  the same script run by hand on run 36's database.
- The band between the macro rows has about as many horizontal tracks (met1
  and met3 only) as its nets need: 53% of its met1 and 79% of its met3
  tracks across the busiest 260 um cut at global routing in run 20.
- The router aborted (signal 6 in `GuideProcessor::genGuides`) when the
  repair stage's sizing round was run again from the database that the
  stage had saved before it (run 21), on 12 and on 8 threads. The same
  round had run in one session without it. The cause is not known.
- `flow/guides.tcl` adds a guide on every layer of a pin's shapes, cut
  layers included. In an ECO trial on run 23's base a guide on mcon stopped
  the router (DRT-0229); the ECO's own prior-guide step adds pin guides on
  routing layers only.
- `+test=resets` checks the register port's 15-cycle hold-off after a core
  reset (acknowledged 352 ns after `rst_core_n` rises). The plan does not say
  from which edge the 15 cycles count, so the bench checks only the bound
  that holds either way.
- A short map that ends 1,025 to 1,046 cycles after the previous map's end,
  inside its flush, keeps its words in the RTL. The specification lets a
  short map inside a flush lose its words, and the bench lets any word of a
  map shorter than five lines be lost, so neither outcome is checked there.
- `make unit-eco` runs the unit benches on the clip guard revision. Three
  hand-made faults in its new logic pass them (`gather_map_end` without
  `advance`, `map_end` without `advance_late` or without `result_valid`),
  since each shows only under inputs that the benches, like the
  specification, never drive. Only the top-level ECO bench checks the whole
  clip path.
- The signoff bench is built without assertions, so the line delay's port
  assertions run only in its unit bench (`tests/unit/back`).
- `make scan-shift` checks chain lengths and data, not the order of the flops
  in a chain, and runs shift only, with the SRAMs as stubs.
- The recovery stage of the design review (rows F2 and F3) is not part of
  the flow, since the base meets both goals without it.
