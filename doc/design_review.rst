Design review of the range-Doppler map fuser
============================================

Before design work the plan was read independently of its writing, with only
the requirements and the plan to hand, and concrete cases were worked through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown by a failing case are listed. The plan was fixed as
each row says, without easing a requirement, and *Plan of the range-Doppler
map fuser* describes the result. Rows R18 to R22 come from a second reading of
the same kind, and R23 refines the fix of R4 as the specification settled it.
R24 comes from a failing run rather than a reading, and changes the fix of R8.
Rows R25 to R32 come from the first whole sign-off run of the frozen design
(run 11), one for each class of miss, R33 from a replay case written after
RTL freeze, R34 from tracing the rtl check's misses, R35 and R36 from runs 15
and 16, R37 and R38 from run 17's sign-off, R39 and R40 from run 18's
sign-off, R41 from run 19's, R42 and R43 from run 20's, R44 from runs 21
and 22, E1 to E5 from a reading of the
clip guard ECO plan against the requirements and the RTL where it attaches, E6
and E7 from run 17's ECO revision, E8 from the ECO trials on runs 18 and 19,
E9 and E10 from run 20's ECO revision, E11 from reading its guides, E12
to E15 from run 24's ECO revision and the ECO trials on run 23's base (runs
26 to 28), and E16 from run 28's sign-off and run 29. F1 to F4 come from a
reading of the plan for the clock tree by plan and the recovery of area and
power against the requirements and the signed-off release 1.0, with the
targets recomputed from the kit's Liberty delays.

The last column names the run that covers each row. Directed bench runs are
named by their ``+test`` argument, and replays of the reference model's cases
(``+test=replay``) by the case. Their results are kept in the run records and
the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A map ending on an even line and a map starting during its flush both
       need port 0 of one line-delay macro, where the flush reads line E while
       the new map writes line E + 1 or preloads its first window. At gaps of
       255, 511 and 767 cycles a write meets a read of the same word.
     - serious
     - The CUT window streams through port 1 of the CUT's own macro, whose
       other half is a guard line, so port 0 carries only writes and preloads.
       A new map takes the number of the flush line in progress. A write that
       meets a read of the same word waits a cycle. An assertion in
       ``rmf_line_delay`` guards the port schedule. (The first-window preload
       moved to port 0 in R20.)
     - replay ``flush_gaps``
   * - R2
     - One late short-range line at RANGE_STEP 1.0 is still a tap of the next
       three lines, so it keeps the fill out of the slot it is late for, and
       every later line of the map is late.
     - serious
     - A late line reads no taps and protects no slot, so port 0 is wholly
       the fill's during it and the tile recovers within a line.
     - replay ``late``
   * - R3
     - The last lines of every normal map tap short-range lines past the
       short-range map's end, which looks like late data, so ``reg_irq`` rises
       on every map.
     - serious
     - SR_LINES gives the short-range map's line count. Taps at or past it
       lie outside the map and are never late.
     - replay ``late``
   * - R4
     - In a five-line map, CUT line 2 has references at lines -1 and 5, which
       are each other's mirrors and both outside the map. The word then
       depends on the previous map, or is unknown after reset.
     - serious
     - Where the mirror is outside too, a line inside the map stands in
       (refined in R23).
     - replay ``maps_short``
   * - R5
     - A core reset while ``reg_ack`` is high clears the read word under it.
       ``reg_ack`` then falls with ``reg_req`` still high and the core repeats
       the access, so one access is acknowledged twice.
     - serious
     - ``reg_ack`` and a copy of the read word live in ``clk_reg``. The word
       is captured when the synchronized acknowledge rises, the request toward
       the core drops then, and ``reg_ack`` falls only with ``reg_req``.
     - ``+test=resets``, ``+test=registers``
   * - R6
     - 7 of the 8 ``addr1`` pins of a 256x32 (7 of 9 on the 512x32) lie on the
       port 0 face, so 63 read-address nets would run about 470 um unbuffered
       down the channels.
     - serious
     - The port 1 address registers sit in the edge strip beside the pins and
       load a cycle early from the predictable address sequence.
     - floorplan check
   * - R7
     - The SRAM address and mask pins allow 0.04 ns of slew in the
       typical-only model. A ``buf_16`` gives about 49 ps into 10 fF at ss, so
       all 182 pins fail and repair stops (RSZ-0090).
     - serious
     - The pins are listed under ``[[timing.macro_pin]]`` with that reason.
       The constraints set a limit that the layout meets, the flow reads a
       run-time copy of the macro Liberty without the 0.04 ns limit, and each
       pin has a strong driver at the halo's edge.
     - signoff electrical check
   * - R8
     - If the placed cells come to 0.50 mm2, the minimum 2:1 outline is used
       at 40.6%, and wider channels only lower it.
     - serious
     - The outline stays at the minimum and the band-face halos deepen until
       the area left holds the cells at 46% (29 um more at 0.50 mm2).
     - floorplan check at RTL freeze
   * - R9
     - The edge strips and the macros' supply rings have no strap. The channels
       carry none, so the met3 stubs would end in an empty channel and the
       grid and supply checks fail.
     - serious
     - A met4 strap pair of at least 3.2 um runs in every channel and edge
       halo, with stubs into both ring sides (about 11 mV of the 36 mV
       budget, an estimate).
     - signoff grid and ir checks
   * - R10
     - The two channels beside D1 would carry about 180 nets (104 south pins,
       D1's port 0, far-face addresses, straps) in about 206 usable tracks.
     - serious
     - The south pins are spread over all six channel mouths, the port 0
       addresses are made in the strip, and the plan keeps a table of nets
       and tracks for every channel.
     - floorplan check (pin sides), global-route overflow in the run records
   * - R11
     - The reset synchronizers are scan flops, so shifting a zero through one
       clears its whole domain in mid-shift.
     - serious
     - In ``scan_mode`` each domain's reset comes from its port through a mux
       in ``rmf_reset_sync``.
     - scan shift simulation
   * - R12
     - Eight balanced chains cannot include a ``clk_reg`` chain of about 40
       flops when the core chains hold about 1,000 each.
     - moderate
     - Seven balanced ``clk_core`` chains and one short ``clk_reg`` chain.
     - floorplan check (chains), scan shift simulation
   * - R13
     - The SRAM model drives its outputs unknown after every edge without a
       read, so a repeated straddle pair that relies on the macro holding its
       output reads X. A repeat test on j alone reuses a stale word across a
       line boundary (DOPPLER_START 1.5, DOPPLER_STEP 0.5).
     - moderate
     - The port 0 capture register loads only on a straddle read, and the
       repeat test compares slot and word.
     - replay ``straddle``
   * - R14
     - A gap inside a map, processed as a zero cell without an output word,
       needs 1,024 bits of storage to suppress that word 1,046 cycles later.
     - moderate
     - A pause is a protocol error that sets PAUSE. The pipeline advances
       only on valid cells, so no cell is lost or invented and later cells
       leave later by the pause's length.
     - replay ``pause``
   * - R15
     - Configuration written during back-to-back maps mixes old and new values
       for several lines.
     - moderate
     - The per-map registers are sampled at each map's first cell.
       Coefficients and gains are taken once a line and written between maps.
     - replay ``config_change``
   * - R16
     - After a core reset in mid-map, the next long-range cell is taken as
       cell (0, 0) of a map.
     - moderate
     - After a core reset, long-range cells are dropped through the next
       ``lr_tuser`` and short-range beats until the next ``sr_tuser``.
     - replay ``core_reset``
   * - R17
     - At DOPPLER_REFS = 8 the CUT needs cells up to d + 9, but the window was
       fixed at 15 cells streamed at d + 8.
     - moderate
     - The window is 2D + 3 cells, streamed at d + D + 2 and preloaded over
       2D + 3 cycles.
     - back-end unit bench (``tests/unit/back/run.sh`` at D = 3, 6 and 8);
       the signoff bench runs at the block's D = 3
   * - R18
     - After a core reset both streams start with map 1. Long-range map 1 is
       dropped through its ``lr_tuser`` while short-range map 1 is taken, so
       long-range map 2 and every later one is fused with the previous
       short-range map, and no status bit shows it. A reset in traffic can
       slip the other way.
     - serious
     - Both streams carry a map number (``lr_tid``, ``sr_tid``) and the
       specification's pairing rules apply. Equal numbers are fused, older
       short-range maps are dropped, later ones wait, and a missing partner
       is late data.
     - replay ``pairing``, replay ``core_reset``
   * - R19
     - A 512-line long-range map paired with a 256-line short-range map at
       RANGE_STEP 1.0 has no tap inside for its last 256 lines, and in those
       65,536 cycles the fill takes all 16,384 beats of the next short-range
       map. Only its lines 240 to 255 remain when the next long-range map
       needs lines 0 to 3, which the DMA does not resend. An idle gap between
       maps does the same.
     - serious
     - The fill writes a line only when no long-range line of the current or
       next map can still need the line it replaces.
     - replay ``late``, replay ``pairing``
   * - R20
     - With D = 6, a five-line map on lines 0 to 4 and the next map one cycle
       behind it, the new map's first line 5 shares D2 with line 4. Its
       first-window preload on port 1 of D2 meets the flush's stream of line
       4 on the same port (word 249 against word 250 at flush position 242).
       This happens at every gap of 0 to 2D + 2 cycles after a map ending on
       an even line.
     - serious
     - A map's first window is preloaded through port 0 of its line's macro,
       which is free because that line's writes go to another macro.
     - replay ``flush_gaps`` (every gap from 0 to 2D + 3, both line parities,
       port assertion on)
   * - R21
     - A core reset between the core's read and the ``clk_reg`` capture clears
       the read word, so ``reg_ack`` rises over zero or mixed bits. In the
       other direction, a register reset drops the host's address and data
       while the core still sees the request for about two cycles, so it can
       write a wrong value to a wrong register.
     - serious
     - Address, write enable and write data are held in ``clk_reg`` registers
       without reset, loaded before the request rises. The read word is held
       in ``clk_core`` registers without reset, loaded only by an access. An
       abandoned access is performed as requested or not at all.
     - ``+test=resets``, with the 15-cycle hold-off after a core reset
   * - R22
     - With RANGE_START 0 the first line of a map taps lines -1 to 2, and at
       p = 254 with 256 short-range lines the taps are 253 to 256. The plan
       does not say whether a line with some taps outside keeps its
       short-range term, and reading slot -1 would take the previous map's
       last line.
     - moderate
     - A line uses the short-range term only when all four taps lie inside
       the short-range map, and a line with taps outside is not late.
     - replay ``late``
   * - R23
     - The fix of R4 took the map line nearest to the reference. In a
       five-line map, CUT line 1 has reference line -3, whose mirror 5 is
       outside too, and the nearest map line is line 0. That is a guard line,
       which would let target energy into the ranked set, and it shares its
       word with the CUT stream, so it is not read.
     - serious
     - The nearest range reference line inside the map stands in (line 3
       here), and where no range reference is inside, the CUT.
     - replay ``maps_short``
   * - R24
     - Holding the placed cells at 46% leaves the routed block at about 51%
       (the clock tree, hold buffers and repair add about 10%), and the band
       about 60% dense, up to 96% in 50 um tiles. The detailed route then
       did not converge (runs 07 and 09).
     - serious
     - The outline is derived from the routed cell area, so the band-face
       halos are 32 um, and a placed database is held to 41.6%. The band's
       routing room, which the halos do not change, stays the limit (run 10).
     - floorplan check on the placed and the final database, runs 09 and 10
   * - R25
     - The met4 band straps end on the SRAM pin faces, and one met3 stub in
       channel N3 runs under both straps. Run 11 ended with 34 router
       markers, 8 supply shorts, an LVS short and 29 DRC markers there.
     - serious
     - Straps end at the halo edge, and so do the block's met4 supply pin
       shapes on them (runs 12 and 13 cut the straps but not the pins, and
       kept about 60 markers there). Each macro face takes stubs only from
       the nearer rail's strap, so no stub meets the other rail's via stacks.
       The floorplan step checks the grid and the pins against every SRAM
       pin's access and stops on a fault (206 faults on run 11's database, 94
       on run 12's pins, none on the current grid).
     - ``flow/pdn_check.tcl`` in the floorplan step; routing, lvs and drc of
       run 14
   * - R26
     - The flow adds antenna diodes at global routing after its slew repair,
       so long nets carry diodes unbuffered: 1,240 slew misses, one 715 fF
       net and the worst setup path (-0.966 ns, 3.76 ns of it on that net),
       and 196 antenna nets after routing.
     - serious
     - Wires over 500 um are buffered after the clock tree. The diodes go in
       with a 20% ratio margin, and slew and timing repair run again after
       them. What is left after detailed routing goes to the routed repair
       stage.
     - electrical, antenna and slack of run 12
   * - R27
     - A clock leaf takes read-capture registers on both sides of a macro row
       (up to 1.3 mm), so 252 clock pins see 854 ps at tt against 150 ps.
     - serious
     - Long leaves are split by region, each group away from the leaf buffer
       driven by a copy of it from the same net.
     - clocks of run 12
   * - R28
     - Seven ``u_lr_input`` port registers are clocked 0.52 ns before the
       mean arrival of 5.57 ns, against 0.5 ns.
     - moderate
     - Port registers are held within 0.2 ns of the mean at the tree.
     - clocks of run 12
   * - R29
     - The clock insertion delay is 5.57 ns at ss, close to half the period,
       which costs OCV on every unshared branch, costs power, and must be
       matched by the chip for the FFT engine.
     - moderate
     - The latency is reported by segment at each corner (``make
       clock-latency``). In run 11 the trunk from the west pin to the clock
       gates is 4.45 ns of the mean 5.84 ns, over 12 cells on average, and
       includes the balance buffers in front of the early gates. The
       integration notes give the figure to match.
     - run 12 record
   * - R30
     - Hold repair at global routing stops on one scan path in the gather,
       which misses hold by 0.071 ns at tt after routing.
     - moderate
     - A repair stage on the routed database (``flow/route_eco.tcl``) fixes
       the last slew, capacitance, setup and hold misses and antenna nets,
       with the old cells locked and only the touched nets routed again.
     - slack of run 12
   * - R31
     - ``scan_in[7]`` and ``scan_out[1]`` meet a scan flop with no buffer,
       because the chains are stitched after the flow buffers the ports.
     - moderate
     - The stitch script buffers every scan port at its pin.
     - electrical of run 12
   * - R32
     - Hold and repair buffers fill the ECO site to 41.2% after placement,
       against 35 +- 5.
     - moderate
     - Padding on the members did not hold the site (44.2% on run 13's final
       database), and the global placer itself leaves about 90 other cells
       in the box. From the first detailed placement on, every free stretch
       of a row in the site carries a placement blockage of its own, and
       before routing any other cell found in the box is moved out across
       the nearest edge ahead of each legalization. In run 16 that moved 99
       cells at placement, 5 at the repair, 22 at the tree and 2 at global
       routing.
     - floorplan check on the placed database in CI, and on each final
       database
   * - R33
     - The specification had a pause delay the words of the 1,045 cells
       taken before it, while the last stages of the output path run on their
       own, so with more than 1,043 cells of a map in flight the two oldest
       words leave a cycle early for each paused cycle (replay
       ``pause_deep``, found after RTL freeze).
     - minor
     - The specification and the model give 1,043 cells. A pause is a
       protocol error that sets PAUSE, and the words keep their order, so
       the RTL stays frozen.
     - replay ``pause_deep``
   * - R34
     - Synthesis widens small register arrays written as a whole into rows
       (``u_cfar.rank_3`` by 4, ``u_resampler`` ``sample`` by 4,
       ``partial_low`` and ``partial_high`` by 2), so a flip-flop named
       ``rank_3[1][0]`` holds the RTL's ``rank_3[4][0]``. The rtl check then
       pairs 253 registers with the wrong partners (run 11), though the
       netlist is right.
     - moderate
     - The arrays are mapped to flip-flops before synthesis
       (``flow/synth_names.tcl``), so every flip-flop keeps its element and
       bit name.
     - rtl on the synthesized netlist (pass); rtl of the next routed run
   * - R35
     - The first global route reaches zero overflow only after 42 to 49 of
       its 50 extra iterations, and the flow's incremental routes after the
       slew and timing repair may leave none. Run 15 stopped there
       (GRT-0232) after a slew repair of 45 minutes. In run 17 the first
       route needed all 50 and a second round after the router dropped the
       ``clk_reg`` root's non-default rule.
     - serious
     - Open. Runs 16 and 17 passed the step. A lower placement density
       (0.50) made it worse in two trials, since the band's horizontal
       tracks are about all that its nets need.
     - global routing of each run
   * - R36
     - The detailed router works for hours on one part of the band east of
       the register file (x 2,000 to 2,200 um, y 700 to 900 um). At the
       twentieth iteration of run 16, 955 of its 980 violations lay in
       20 um tiles at y 780 to 820, against the band's north face under D0,
       almost all met1 and met2 shorts. The cells there are the combiner's
       five-operand adder (nand2_1, nand3_1 and inv_1 for the most part).
       Global placement left them at about 45%. Repair then buffered the
       SRAM pins inside the halo, and legalization moved those buffers into
       the band's first rows and pushed the adder together, to 77 to 90% in
       20 um tiles after the clock tree.
     - serious
     - Soft blockages five rows deep in front of every macro's band face keep
       global placement's logic out of those rows, so the buffers land there
       (``flow/floorplan.tcl``). A lower placement density (0.50) was tried
       as well and dropped, since the first global route then kept its
       overflow. In run 17 the densest 20 um tile after the clock tree holds
       0.48 pins per um2 at 64%, away from the faces, and the router went
       from 53,995 violations to 1,074 by its sixth iteration (run 16:
       3,527).
     - detailed routing of run 17
   * - R37
     - Sign-off holds the port registers to 0.5 ns of the mean clock arrival
       over all the clock's registers, and counts each scan chain's first
       and last flop among them, since the scan ports have budgets in func
       mode. The flow held only the data port registers, and to their own
       mean. The chains are cut by location before the tree exists. In run
       17 the long-range input registers sat up to 0.59 ns early and the
       chain ends from 1.11 ns early to 0.85 ns late (port skew 1.105 ns at
       ss, 27 of 113 over).
     - serious
     - The flow balances against the mean over all the clock's registers.
       After the tree, a late chain end is swapped for the flop of the same
       chain nearest the port buffer and the old end whose arrival lies
       within 0.2 ns of that mean, and the chain ends are balanced with the
       data port registers (``flow/scan_ends.tcl``). Six ends were swapped
       on run 17's clock tree database, and every chain traced from
       ``scan_in`` to ``scan_out`` matched the rewritten report.
     - clocks of run 18 (port skew 0.470 ns at ss); scan shift
   * - R38
     - Fillers stop at placement blockages, so the ECO site's short free
       stretches beside its members had no nwell, and 14 gaps under 1.27 um
       broke nwell.2a in run 17.
     - moderate
     - The site's blockages are removed before the fillers
       (``flow/fill_prepare.tcl``). Fillers do not count towards the site's
       density, and the clip guard ECO removes them. On run 17's routed
       database no row of the site kept a gap (165 without the step).
     - drc of run 18 (clean)
   * - R39
     - 32 register clock pins exceed 150 ps of slew at tt in run 18, worst
       357 ps. The tree builder's dummy loads stay where it put them when
       the leaf's buffer is moved to its sinks or its sinks are split by
       region, and one stretched a south strip leaf 467 um into the band.
       ``repair_clock_nets`` then puts wire buffers on such leaves, and the
       registers behind them see slow edges. A read-capture register in the
       north strip hung on a south strip leaf this way, and an SRAM clock
       buffer 522 um from its leaf stretched another. One register sat on a
       branch net beside 21 clkbuf_16 inputs.
     - moderate
     - Each dummy load goes beside its net's driver, the SRAM clock buffers
       beside far macros count as sinks when leaves are split by region, and
       a register left on a branch net gets a copy of a buffer on that net
       (``flow/clock_leaves.tcl``). On run 18's placed database the tree then
       has no register clock pin over 150 ps at tt on placement estimates
       (5 before) and 169 over 100 ps (240 before).
     - clocks of run 19 (127 ps at worst, no pin over 150 ps)
   * - R40
     - Run 18 ends with 105 pins over the slew limit at ss, three SRAM read
       pins over their load and 25 nets over the antenna ratio. Most slew
       misses are placement repair buffers driving 250 to 680 um, whose
       routed wires are longer and heavier than the estimate. The antenna
       round after the router cannot repair a net that already has a diode
       (GRT-0243), and the SRAM nets took detours at crowded pin faces.
     - serious
     - A repair stage on the routed database (``flow/route_eco.tcl``):
       slew, load and timing repair on extracted parasitics, the changed
       nets routed again, then antenna passes on the detailed wires, the
       later ones with a diode beside each failing gate pin. A second round
       on a new extraction repairs what the first left, since a repaired
       net between two cells 14 um apart came back from the crowded band with
       150 fF. The slew and load margins stay at 10%: at 20% the first
       round resized 304 cells and routed 918 nets again, and the router
       stalled at about 8,200 violations on run 18's database.
     - Open. Run 19: antennas 25 to 1 net, slew 105 to 98 pins, SRAM
       loads 3 to 4 pins.
   * - R41
     - The routed repair stage of run 19 repaired on the platform's single
       extraction, which carries no cut resistance and reads lighter than
       sign-off's slow corner: the stage counted 106 slew pins on the routed
       database, and sign-off still counted 98 after its two rounds, most of
       them antenna diodes.
     - serious
     - The stage extracts each corner with the kit's own rules (max for the
       slow corner, min for the fast one) and the kit's cut resistances, in
       a session of its own for each, and reads them by corner
       (``flow/route_eco_rcx.tcl``). A placement and global-route slew margin
       of 50% was tried first: repair_design stopped on signal 11 in
       3_4_place_resized (run 20's first start), so that margin stays at
       20%. In a trial of the stage on run 19's routed database (3 threads)
       it saw 176 slew pins before repair, and sign-off of the result found
       no antenna net, 63 slew pins at ss (worst 1.272 ns, a wire buffer on
       a detoured net) and 2 at tt, the same 4 SRAM read pins over their
       load, setup +0.285 ns and hold +0.031 ns.
     - run 20
   * - R42
     - Run 20 ends with 63 pins over the slew limit at ss. The resizer picks
       and sizes its buffers on its own wire estimate, which sees neither the
       routed detours nor the diodes: a clkbuf_1 that the stage's first round
       inserted drives a 340 um route at 1.27 ns, and its second round
       changed only 11 cells. Seven nets are held up by their wires, not
       their drivers: buf_16 drivers cross the south macro row through a
       channel 440 um away from the straight line and run on met1 in the
       strips (1,384 um of route between pins 462 um apart).
     - serious
     - The routed repair stage gains a sizing round on a new kit
       extraction (``flow/size_drivers.tcl``): the driver of each net over
       a limit is replaced by a stronger one of the same function, by the
       ratio of its miss, and a net whose driver is already the strongest
       gets a buf_8 halfway along its routed path, at the nearest place where
       a cell can stand (``flow/route_midpoints.py``). The ECO site's members
       are held through the whole stage, so their nets get a buffer beside
       them instead, and the site keeps its two sample registers that run 20
       legalized out of it. In a trial of the first sizing round on run 20's
       repaired database (8 threads), 21 drivers were made stronger, 2 held
       drivers buffered and 6 long wires repeated (and the read pins'
       corridors cleared, see R43), and the extraction after it counted 3
       slew pins at ss (63 before) and the same 4 SRAM loads.
     - Open. Run 21: 25 drivers made stronger, 2 buffered, 8 repeaters;
       sign-off counts 2 slew pins at ss (63 in run 20), but the run's
       base fails grid connectivity: the round's setup repair put in an
       excluded probe cell (probec_p_8), and the stage now sets the
       platform's excluded cells as dont-use; not yet run
   * - R43
     - The four SRAM read pins over their load have their capture register
       right above the pin, past the band-face halo, yet route up to 160 um
       along the halo strip, whose met3 tracks carry long east-west nets
       (91 wires cross the straight corridor of one pin). The routed repair
       stage's incremental routes also ran into 8-minute stubborn-tile
       iterations in its first sizing trial (14 violations held from the
       sixth iteration on).
     - moderate
     - The nets that the router's report still names after its last
       iteration are routed again, twice at most, as in the ECO (E8); in the
       trial, with the route ending at the tenth iteration, that took the 14
       to none. The stage's own routes keep the flow's 30 iterations: ending
       at the tenth left 10 violations on 8 nets in run 21's first round,
       and routing them again twice left 11, at 10 to 15 minutes a route.
       For the read
       pins, removing the wires across each pin's corridor and routing them
       again with the pin's net was tried on run 20's database and made the
       worst load heavier (85 fF against 73), so it was dropped. The port 1
       pins share the band face with the crossing traffic that port 0's far
       face sends through the channels; the plan's fallback, rows turned so
       that port 0 faces the band, needs a new floorplan run.
     - Open for the read pins (trial on run 20's database); the routes
       again at run 21's stage (10 to 11 violations, stopped)
   * - R44
     - The guides that the global router gives the four SRAM read nets over
       their load carry the detour themselves: for ``dout1[10]`` of
       ``u_line_delay.macro[2]``, whose capture register sits 35 um above the
       pin, they run 200 um west along the strip to the macro's edge, up the
       channel and back east. Routed alone on those guides, with the 95 nets
       on their straight path held out of the route, the four came back as
       long as before (trial on run 21's database). Two address pins of the
       same SRAM miss slew on a 1,370 um route from a buf_8 (1.097 and
       0.961 ns at ss in run 22); a buf_16 took one under the limit on the
       extracted wire and not the other.
     - serious
     - A last-fix stage after the routed repair (``flow/route_fix.tcl``, its
       own make stage, so that it reruns alone). Each SRAM read net over its
       load gets straight guides (met4 up from the pin's gcell to its loads'
       row, met1 to met3 along that row) and is routed first, with the other
       SRAM read nets on its path; the nets with wires on that path lose
       their wires and, for that route, their pins (marking them special
       instead stopped the router with DRT-0053), and are routed again after
       it. A
       driver over the slew or load limit is made stronger and judged again
       on the same extraction before it is kept; where that is not enough,
       the original driver stays and the wire gets a repeater halfway along
       its routed path. Guides of rerouted nets that run more than three
       times their pins' half perimeter (and 20 gcells) are replaced by
       guides over that box (``flow/guides.tcl``). In a trial on run 21's
       database (3 threads, slew judged at 0.70 ns) the four read nets went
       from 268 to 347 um of wire to 40 to 70 um, the 140 nets held out came
       back no more than half as long again, and the extraction after it
       counted no load miss and 4 slew pins between 0.70 and 0.75 ns, setup
       +0.129 ns and hold +0.031 ns.
     - Run 23
   * - E1
     - CLIP as a sticky RW1C bit blames map N for clipping in map N+1, since
       about 1,040 cells of map N+1 pass the compare before map N's last word
       leaves, and a clear can erase events between read and write.
     - serious
     - Clip events are collected per map at the gather output into one flag
       for each map in flight (two at most). A map's flag is copied into a
       read-only CLIP when its last word leaves with ``out_tuser``.
     - ECO bench: a clipped cell only in map N+1 of a back-to-back pair, and a
       pause that holds a clipped cell
   * - E2
     - "Nearest leaf, nearest chain" can put the new flops on a write-strobe
       gate or the gather's ``advance`` gate, which loses sets or clears and
       breaks equivalence, or on chain 7, which is ``clk_reg``.
     - serious
     - Each new flop takes a leaf of the clock that the resynthesized netlist
       gives it (ungated ``clk_core`` for the flags) and the nearest
       ``clk_core`` chain, away from its end.
     - equiv and rtl of the ECO revision; scan shift on the ECO database
   * - E3
     - The ECO site is held only up to routing, while the routed repair adds
       hold and repair cells, and the open hold path sits in the gather.
     - serious
     - The site keeps its blockages through every base stage, the routed
       repair included. Only the clip guard ECO removes them.
     - floorplan check on both final databases
   * - E4
     - Only the ECO revision is handed off, while the base ships until the
       saturation policy is approved.
     - serious
     - Both revisions are signed off, and ``make views`` writes a view set
       for each, with the base marked as shipping.
     - ``make signoff`` and ``make views`` from a clean checkout
   * - E5
     - A new flop at a chain's end meets a scan port unbuffered, as
       ``scan_in[7]`` and ``scan_out[1]`` did in run 11.
     - moderate
     - Scan ports are buffered when the chains are stitched (R31), and ECO
       flops join away from chain ends.
     - electrical of both revisions
   * - E6
     - The ECO puts every gate whose target lies within 150 um of the site
       into the site, away from its loads, and neither sizes nor buffers its
       nets. In run 17's ECO revision the new STATUS read logic missed setup
       by 7.05 ns and 662 pins missed the slew limit.
     - serious
     - Gates go to their force-directed targets and only the gather's new
       flops into the site. Before routing the ECO's own nets are sized and
       repaired with every other cell and net held (``flow/eco.tcl``). In a
       trial on run 18's base, 141 cells were added against the goal's 150.
     - Open. Run 20's ECO revision: 141 cells added, setup -0.908 ns at ss
       on 3 STATUS read endpoints (-7.049 ns on 27 in run 17), 571 slew
       pins at ss (662 in run 17), most on the gather's sample register nets
       that gained the clip compare's loads.
   * - E7
     - The nearest chain takes each new flop, so two chains grew by three
       and six flops in run 17 and the floorplan check failed its balance.
     - moderate
     - A new flop joins only a chain that keeps the clk_core chains within
       two flops, at the position with the shortest scan wire
       (``flow/eco_hookup.tcl``). The trial gave 836/838/838/838/838/838/836.
     - Floorplan check of run 20's ECO revision: chains
       836/838/838/838/838/838/836, spread 2 (item passes).
   * - E8
     - On run 18's and run 19's bases the ECO's router stops on the RESET_B
       pin of ``u_regs.coef_word[16].value[11]``, an old flop beside the new
       cells (DRT-1231: no access point). Routing again in the same session
       with that net's wire removed did not converge (run 19's base: 5,622
       violations through all 30 iterations).
     - serious
     - The stopped run lists the cell of each such pin and fails, and the
       Makefile runs the ECO again in a new session with those cells
       mirrored in place (three runs at most, ``flow/eco.tcl``). On run 19's
       base the second run mirrored the flop and routed past the pin, then
       held at 66 met1 and met2 violations from the seventh iteration
       through 12-minute stubborn-tile iterations. A route that ends at the
       tenth iteration left one short (a rerouted signal on a rail), so the
       ECO's routes end there, and the nets that the router's report still
       names are routed again, twice at most.
     - run 20's ECO revision
   * - E9
     - Run 20's ECO revision misses clock-pin slew (179 ps at tt on 9
       pins, the limit is 150): five of its eight new flops hang on one
       leaf and two on another, and both leaf nets are routed again.
     - moderate
     - Each leaf takes one new flop at most, the nearest free leaf of the
       flop's own clock (``flow/eco.tcl``, ``flow/eco_hookup.tcl``).
     - Run 24: the eight flops took eight leaves, yet sign-off found 189 ps
       at tt on 5 pins, worst the new flop ``u_gather.s3_map_last``, whose
       leaf's registers lay 300 um away (E13). Closed by E13 in run 27
       (127 ps at worst, no pin over).
   * - E10
     - The ECO sizes and repairs its nets on placement estimates, and its
       own check after routing read the platform's single extraction on one
       corner: it read +1.8 ns on the changed pins where sign-off read
       -0.908 ns, and sign-off found 571 slew pins and 18 loads over their
       limits, most on the sample register nets, whose rerouted wires
       detoured up to 990 um around the site (47 um in the base).
     - serious
     - The ECO's closing figures are read on the kit's extraction at each
       corner (``flow/route_eco_rcx.tcl``, in sessions of their own). Repair
       rounds on that extraction are written (``ECO_REPAIR_ROUNDS``): drivers
       over a limit are made stronger (``flow/size_drivers.tcl``, no
       repeaters, since the goal allows 150 added cells), setup misses are
       repaired by sizing alone, and the resized cells are legalized alone
       and their nets routed again. In a trial on run 20's base (4 threads)
       the extraction after the route read setup -1.677 ns, 528 slew pins
       and 18 loads; the first round sized 115 drivers and 4 cells on setup
       paths, and the route of their nets ran for over an hour with 40
       violations on 14 nets left after each route again. With E11's
       guides, run 23's ECO routed to zero and its own check on the kit's
       extraction read -0.896 ns on the STATUS read path (new gates at the
       sizes chosen on placement estimates, a nand2_1 driving 127 fF at
       2.0 ns), so one round runs (``ECO_REPAIR_ROUNDS`` 1), its nets given
       E11's guides too; two rounds from run 27 on (E15).
     - Run 24: the round sized 66 drivers and 1 more on setup paths;
       setup went from -0.896 ns to +0.077, slew pins at ss from 347 to
       97, loads from 8 to none, with 23 nets left whose drivers were
       already the strongest. With E12 to E15 (run 27: two rounds,
       repeaters within the goal) setup is +0.124 ns and hold +0.027 ns,
       and 54 slew pins at ss remain on three nets whose routed wires the
       repeater search could not follow (E15). Run 28 left 30 pins at ss
       on one repeater's loads; run 30, with E16 and three rounds, leaves
       none, and sign-off reads +0.143 ns at ss.
   * - E11
     - The nets that the ECO routes again come back far longer than in the
       base because their new global guides run around the band, which the
       incremental global route sees as full of detailed wires: in run 20's
       ECO revision the guide of ``gather_samples[79]``, whose four pins lie
       within 50 by 45 um, ran up to 160 um north and west and back, and the
       detailed route followed it (993 um of wire, 47 um in the base).
     - serious
     - After the incremental global route, each net to be routed again whose
       guides run more than three times its pins' half perimeter (and 20
       gcells) gets guides over that box, grown by one gcell, on met1 to
       met4 (``flow/guides.tcl``, as in R44); the detailed router, which can
       move other nets' wires, finds room there.
     - Run 23's ECO revision: 37 of 479 nets given such guides, routed to
       zero; 347 slew pins at ss and 8 loads at sign-off (571 and 18 in
       run 20). Run 24: 9 of the sizing round's 230 nets too
   * - E12
     - Run 24's ECO copies the reference's whole cone for each changed pin.
       The reference's register read multiplexer takes other register
       groups together than the base's, so the copies of read bits 0, 1
       and 4 put new gates midway between register groups a millimetre
       apart: 14 of run 24's 23 slew nets left at their strongest driver
       are such nets (``range_step[4]``, ``cfar_scale[4]``,
       ``host_rdata[0]``, 600 to 1,250 um), and the copies take 131 of the
       150 cells.
     - serious
     - A changed pin keeps its old net and gets one gate more. Where the
       new function is the old one with one term more or less and a net of
       either netlist carries that term, the gate takes that net (proved by
       ABC before any edit). Otherwise ABC collapses and maps g = new XOR
       old from both netlists onto the base's own register outputs, and the
       pin gets old OR g, old AND NOT g or old XOR g, as ABC proves old to
       imply new, new to imply old, or neither. A patch is used only where
       it adds fewer cells than a copy, the new registers' own cones not
       counted (``flow/eco.tcl``, ``flow/eco_cones.tcl``).
     - Run 27: read bits 4 and 1 take old OR g and bit 0 old AND NOT g,
       on 11 mapped gates that the three share; the short-range select
       keeps its copy (1 gate against a difference of 57). The edits add
       100 cells (131 in run 24), 117 with repair; the proof of the
       patched database passes on 9,039 pins, and setup is +0.124 ns at ss
       on ``core_addr[10]`` to ``core_rdata[4]`` (-0.129 ns with XOR gates
       and one round, run 26). Fed "old OR old" for each changed pin, the
       patch proof refuted all four.
   * - E13
     - The new flops take a leaf by the nearest register, one flop a leaf,
       and stay where placement put them; in run 24 ``u_gather.s3_map_last``
       took a leaf whose registers lay 300 um east of it, the router routed
       the leaf again as a whole (112 um of wire before, 744 after), and
       its clock pins reached 189 ps at tt. Two flops a leaf with the
       leaf's box held to 320 um, in a trial, still gave 838 um and 208 ps.
     - serious
     - Each new flop takes the nearest leaf of its clock, by driver or
       register, two flops a leaf at most, and a flop more than 40 um from
       it moves beside its nearest register and is legalized alone; its
       data nets are repaired instead (``flow/eco.tcl``,
       ``flow/eco_hookup.tcl``).
     - Run 27: 6 of the 8 flops moved, 42 to 250 um; clock-pin slew 127
       ps at worst at tt, no pin over.
   * - E14
     - In run 24 the scan stitch put ``u_regs.clip_open`` ahead of
       ``u_resampler.sample[4][0]`` on another leaf, and the stitch missed
       hold by 45 ps at ff; the sizing round repairs setup only.
     - moderate
     - A new flop goes ahead of a flop on its own leaf where a chain allows
       it, so both of its scan hops see the skew that the old hop saw
       (``flow/eco_hookup.tcl``).
     - Run 27: 7 of the 8 flops went ahead of a flop on their own leaf
       (``u_regs.clip``'s leaf has no chain place); hold +0.027 ns at ff
       (an old path), +0.233 ns on the ECO's own pins.
   * - E15
     - Two nets of run 24's sizing round kept their antenna violations
       through a second diode at their first listed pin (one on met1 at
       another gate's scan input), and the ECO's third check was its last.
     - moderate
     - The first round puts one diode at the first failing pin of each
       net, later rounds one at every failing pin, three rounds and a last
       check (``flow/eco.tcl``). Within the goal's 150 cells (diodes
       aside, two kept back), the sizing rounds now add repeaters on nets
       whose drivers are already the strongest (``flow/size_drivers.tcl``,
       capped in ``flow/eco.tcl``), and two rounds run.
     - Run 27: 19 and 2 diodes after the first route, 3 and 1 after the
       sizing rounds' routes, none left; the rounds added 5 repeaters, and three nets kept 54 slew pins
       at ss (worst 0.855 ns) because their routed wires reach some loads
       only through pin shapes, which the repeater search did not follow
       (``flow/route_midpoints.py``, which now joins the points inside a
       pin's shape when a load is not reached). Run 28, with that
       fix: the rounds repeated 8 nets and left none over a limit on
       their own extraction, but sign-off finds 30 pins at ss (0.918 ns)
       on the loads of the second round's repeater on a scan enable net,
       which no later round judged (E16). Run 30: 20 diodes, none left;
       no pin over a limit at sign-off.
   * - E16
     - A new flop's scan enable joins an old scan enable net 6 um from one
       of its 41 loads, and the whole net is routed again: in run 28 the
       incremental global route sent ``scan_enable_1_43`` around the band
       (1,973 um of guides against the base's 800, 1,835 um of wire against
       936, 551 um of it on met4), its slew at ss rose from 0.61 to 0.92
       ns, and the second sizing round's repeater, halfway along that
       route, stood 120 um south of the loads; no round judged the
       repeater's net, and sign-off found 30 pins at 0.918 ns. E11's test
       (three times the pins' half perimeter) cannot catch a long net of
       many loads. Guides over the pins' box for every net that ran long
       against its prior guides (run 29) covered nets that had gained a
       load 470 um away, and the router left 132 shorts.
     - serious
     - The ECO keeps each rerouted net's guides from before its wire is
       removed. A net of 10 pins or more whose pins all lie within 10
       gcells of those guides gets them back when its new guides run over
       1.3 times the prior guides plus the new pins' distance to them, and
       20 gcells more, with a guide from each new pin to the nearest prior
       guide. The routes after the last sizing round are judged again, and
       up to three rounds run (``flow/eco.tcl``, ``ECO_REPAIR_ROUNDS``).
     - Run 30: six nets (five scan enable nets and ``gather_samples[1]``)
       took their prior guides back; first extraction 157 slew pins (235
       in run 28); the third round repeated ``u_regs.clip_closed`` and the
       last check found none over a limit. Sign-off: SIGNOFF PASS, no pin
       over a limit, setup +0.143 ns at ss, hold +0.022 ns at ff.
   * - F1
     - Below a trunk point a gated register passes its gate clone (0.28 ns
       mean, 0.44 ns worst at ss) and an ungated one does not. With 86% of
       the registers gated, the ungated ``lr_`` port registers would sit
       0.45 to 0.76 ns before the mean (release 1.0 measured gated 5.98 ns,
       ungated 5.26 ns), against the 0.5 ns port rule, and SRAM pins hung on
       the point earlier still. The tree builder has no per-sink target
       latency, and padding afterwards was ruled out.
     - serious
     - Every branch below a tap has the same stages by script: a gate clone
       for gated registers, or a clock buffer sized to a clone's delay for
       ungated clusters and SRAM clock pins, then one leaf level
       (``flow/clock_plan.tcl``). Ungated leaves stay on buffers, so the
       clip guard ECO still finds them.
     - Run 33 (port registers 2.78 to 3.21 ns against a 2.99 ns mean at
       CTS); run 36's sign-off: ``clk_core`` port registers within 0.247
       ns of the mean at ss; ``make clock-latency``: gated mean 4.398 ns,
       ungated 4.284 ns, SRAM clock pins 3.965 to 4.379 ns, window 0.877
       ns
   * - F2
     - Recovery guarded by the starting slack breaks timing: a path at
       +0.35 ns whose buf_4 driving 50 fF becomes a buf_1 goes from 0.39 to
       0.82 ns of delay and ends at -0.08 ns, and removing a delay cell
       (0.37 to 0.47 ns at ff) from a hold path at +0.10 ns leaves about
       -0.3 ns.
     - serious
     - Each recovery edit is judged by its result: timing is updated after
       each batch, and an edit is kept only if every path through the cell
       keeps 0.3 ns of setup at ss and 0.05 ns of hold at every corner.
     - Not yet covered: the recovery stage is not part of the flow, since
       run 33 met the area goal without it
   * - F3
     - The SRAM address drivers at the halo edge have large setup slack but
       no slew margin (0.746 ns against 0.75 ns at
       ``u_combiner.gain_table.macro/addr1[8]`` in run 30). A buf_16 made a
       buf_8 at 0.2 pF goes from 0.32 to 0.50 ns of transition.
     - serious
     - A recovery edit is kept only within the flow's 20% slew and
       capacitance margins, and macro pin drivers, the halo-edge address
       drivers and clock cells are left out.
     - Not yet covered, as F2
   * - F4
     - Both revisions share the area and power goals, and the ECO added
       1,384 um2 and 0.155 mW in release 1.0, so a base at exactly 531,000
       um2 gives an ECO revision of about 532,400 um2, which fails
       ``cell_area_um2``.
     - moderate
     - The base aims at 529,600 um2 and 129.8 mW.
     - Goals of ``signoff/rmf_eco.toml``: run 35's clip guard revision
       520,320 um2 and 129.7 mW on a base of 518,515 um2 and 129.6 mW
