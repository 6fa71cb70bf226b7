Plan of the range-Doppler map fuser
===================================

The fuser (``rmf``) takes the long-range map from the FFT engine and the
short-range map from the map DMA, resamples the short-range map onto the
long-range grid, adds the two as a weighted noncoherent sum and runs an
ordered-statistic CFAR on the fused map. It delivers one tested cell per
``clk_core`` cycle (80 MHz) to angle estimation, 1,046 cycles after the
long-range cell arrived. The block is flat in sky130hd and contains nine SRAM
macros: four 256x32 tile banks (G0 to G3), four 256x32 line-delay macros (D0
to D3) and one 512x32 gain table (T).

Everything that can be seen at the ports and registers, and all of the
arithmetic, is given in *Interface of the range-Doppler map fuser*, called the
specification below. This plan describes how the block is built to meet it.
Where the two differ, the specification holds, and the last section lists the
changes it made to the first plan.

RTL freeze stands at commit afe2b2c, the last change to rtl/. It moved there
from commit 83f6c19 because three stream faults of release 1.0 were mended,
each found by a directed test that fails on release 1.0: a map paused during
the previous map's flush, a short map that ends inside that flush, and the
range position at 2**17. From freeze on an RTL change needs a reason from a
report, a review or a failing test, and the outline below stays fixed as it
was frozen. Figures that need a run (cell count, placed area,
slack, chain lengths, power of the logic) come from the run records in runs/
and are not repeated here. Figures that rest on the kit's SRAM timing
model, which exists only for the typical corner (1.8 V, 25 C), are marked as
estimates.

Data flow
---------

A long-range cell is captured by the input register of ``rmf_lr_input``, which
counts cells, lines and maps itself, checks the markers, takes the map number
from ``lr_tid`` at the first cell and drives ``advance``. Every pipeline
register of the gather, resampler, combiner, line delay and CFAR loads on an
edge where ``advance`` is high, which is the case for a valid cell of a map
being taken and for every flush slot. A pause inside a map therefore holds the
whole pipeline instead of inserting a bubble, unless a flush is running, and no
cell is lost or invented. While the previous map's flush runs, ``advance``
stays high, so each paused cycle of the new map moves through the pipeline as
an empty slot.

The gather works out the range and Doppler positions of the cell, reads eight
short-range samples from the tile banks (four range taps at two Doppler cells)
and passes them on with the phase and the Doppler weight. The resampler
applies the four coefficients of that phase in range and the linear weight in
Doppler. The combiner scales the long-range cell and the resampled value by
the line's gains and rounds the sum. The fused cell is written into the line
delay, which keeps eight fused lines. When fused cell (L, d) arrives, the cell
under test (CUT) is (L - 4, d), and the CFAR ranks its references, forms the
threshold and writes the output word.

.. list-table::
   :header-rows: 1
   :widths: 16 14 55 15

   * - Unit
     - Instance
     - Job
     - Stages
   * - ``rmf_lr_input``
     - ``u_lr_input``
     - Input register, cell, line and map counters, map number, marker and
       pause checks, ``advance``
     - 1
   * - ``rmf_tile_fill``
     - in ``u_gather``
     - Short-range beats into the tile banks through port 0, fill pointer,
       ring rule, map pairing, ``sr_tready``
     - off the cell path
   * - ``rmf_gather``
     - ``u_gather``
     - Position accumulators, tap lines and words, straddle detection, bank
       reads on both ports, crossbar to eight samples, late-data test. Owns
       G0 to G3 (``bank0`` to ``bank3``).
     - 4
   * - ``rmf_resampler``
     - ``u_resampler``
     - Coefficients of the line chosen by phase, eight range multipliers, tap
       sums, Doppler weight
     - 5
   * - ``rmf_combiner``
     - ``u_combiner``
     - Gain word fetched once a line from T (``gain_table``), long-range cell
       delayed to match, weighted sum, round and saturate
     - 3
   * - ``rmf_line_delay``
     - ``u_line_delay``
     - Eight fused lines in D0 to D3 (``delay0`` to ``delay3``), range
       references, CUT window stream, flush
     - 1,024 and part of the back end
   * - ``rmf_cfar``
     - ``u_cfar``
     - Range-edge rule, rank comparators, k-th value, scale, margin and detect
     - part of the back end
   * - output register
     - in ``u_cfar``
     - ``out_*``
     - 1
   * - ``rmf_regs``
     - ``u_regs``
     - Register file, coefficients, status, gain-table host port (clk_core)
     -
   * - ``rmf_reg_if``
     - ``u_reg_if``
     - Handshake side in clk_reg and the crossings
     -
   * - ``rmf_reset_sync``
     - ``u_reset_core``, ``u_reset_reg``
     - Reset release in each domain, bypass in ``scan_mode``
     -

The SRAMs, clock gates and synchronizers are reached only through the
wrappers ``rmf_sram_256x32``, ``rmf_sram_512x32``, ``rmf_clock_gate``,
``rmf_sync`` and ``rmf_reset_sync``. The SRAM wrappers hold both chip selects
inactive while ``scan_en`` is high.

Gather and tile
---------------

Ring addressing
~~~~~~~~~~~~~~~

The tile is a ring of 16 short-range lines spread over the four banks. Line k
lies in bank ``k mod 4``, in slot ``(k / 4) mod 4``, and Doppler cells 2b and
2b + 1 share word ``slot x 64 + b`` with the even cell in bits 15:0. A bank
therefore holds four slots of 64 words, which is exactly its 256 words.

The four range taps ``t - 1`` to ``t + 2`` are four consecutive lines, so each
bank holds exactly one of them, and port 1 of every bank can read its tap in
every cycle. For example, at ``t = 39`` the taps are lines 38 to 41 in banks
2, 3, 0 and 1, at slots 1, 1, 2 and 2. The crossbar rotates the four banks by
``(t - 1) mod 4`` into tap order before the multipliers.

Straddles
~~~~~~~~~

Port 1 of every bank reads the word holding cell j. When j is even, that word
also holds j + 1. When j is odd, the pair straddles two words, and port 0
reads the word holding ``(j + 1) mod 128`` in the same slot. Cell j then comes
from bits 31:16 of the port 1 word and cell j + 1 from bits 15:0 of the port 0
word. At ``q = 45.5`` (j = 45), for example, port 1 reads word 22 of the slot
(cells 44 and 45) and port 0 reads word 23 (cells 46 and 47). Doppler wraps at
128 cells, so j = 127 pairs with cell 0 of word 0.

The kit's SRAM model drives its outputs unknown after every clock edge without
a read, so nothing relies on a macro holding its output. The port 0 capture
register loads only on a straddle read. A pair that repeats in the next cycle
at the same bank address (slot and word, not j alone) is not read again and
keeps its captured word. The slot is part of the test because j alone can
repeat across a line boundary. At ``DOPPLER_START`` 1.5 and ``DOPPLER_STEP``
0.5 the last cell of a line and the first cell of the next both have j = 1,
but the next line's taps lie in other slots.

Port 1 address pins sit mostly on the port 0 face (7 of 8 on a 256x32, 7 of 9
on the 512x32). The port 1 address registers are therefore placed in the edge
strip beside those pins. The address sequence is known a cycle ahead, so the
band computes each address one cycle early and the strip register drives the
pins over a short wire.

Port 0 sharing and fill bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 of each bank serves both the straddle reads and the fill. A straddle
read always wins, and the fill waits with ``sr_tready`` low. All four banks
straddle in the same cycles, because j is common to the four taps, so the free
port 0 slots are the same in every bank. The fill writes one 64-word line into
one bank at a time and needs ``64 x RANGE_STEP`` words a long-range line in
the long run.

At ``DOPPLER_STEP`` 0.5 each value of j lasts two cells. Odd j comes up 64
times a line, and its repeat is not read, so 64 of the 256 cycles of a line
are straddle reads and 192 are free. At ``DOPPLER_STEP`` 1.0 every odd j is a
new straddle, so 128 cycles are taken and 128 are free.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 20 18

   * - DOPPLER_STEP
     - Straddle reads a line
     - Free port 0 slots a line
     - RANGE_STEP that would use every free slot
     - Supported RANGE_STEP
     - Fill words a line at that step
   * - 0.5
     - 64
     - 192
     - 3.0
     - up to 2.0
     - 128 (two thirds of the free slots)
   * - 1.0
     - 128
     - 128
     - 2.0
     - up to 1.0
     - 64 (half of the free slots)

The specification supports the steps in the fifth column. The slots left over (a
third and a half) absorb DMA pauses, the fill pipeline and the catching up
after a late line. Below a DOPPLER_STEP of 0.5 there are fewer straddles and
more free slots.

Ring rule, pairing and late data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill writes a short-range line into the ring only when no long-range line
of the current or next map can still need the line it replaces. In steady
state the ring then holds the lowest tap line of the current long-range line
and the 15 lines above it. The rule also covers the stretches where nothing of
the current map needs protecting: an idle gap between maps, and the last lines
of a long-range map whose taps lie past its short-range map. There the fill
stops once the next map's first lines are in the ring, instead of running on
and overwriting them (*Design review of the range-Doppler map fuser*, R19).

Short-range maps are paired with long-range maps by number (``sr_tid`` and
``lr_tid``), and the fill follows the pairing rules of the specification. It
drops beats of an older map, fills the current and the next map as the ring
allows, and takes up to four beats of a later one into its queue before it
holds ``sr_tready`` low. The ring continues across
maps, so the next map's first lines can be filled while the current
long-range map finishes.

At the first cell of each long-range line the gather checks that every tap
inside the short-range map has been filled completely. A line with a missing
tap is late. It is fused without the short-range term, reads no taps and
protects no slot, so port 0 belongs wholly to the fill for that line and the
tile recovers within a line. A line uses the short-range term only when all
four taps lie inside the short-range map (the specification, section
Short-range term), and a line with taps outside is not late. For its first
line a map needs every tap line already in the ring (lines 0 to 3 at the reset
value of ``RANGE_START``), so the DMA must start the short-range map early
enough to fill them. Behind a map at ``DOPPLER_STEP`` 1.0 the fill has half of
port 0 (table above), so the 256 beats of those four lines take more than 512
cycles, and the specification's lead (section Late data) covers that.

Line delay and CFAR
-------------------

Line mapping
~~~~~~~~~~~~

Fused lines are numbered by a global line count that runs on across maps.
Line L is written into macro ``(L mod 8) / 2``, half ``L mod 2`` (bits 15:0
for half 0), over line L - 8, at word d for Doppler cell d. The four macros
hold eight lines, two to a word.

When fused cell (L, d) arrives, the CUT is (L - 4, d). Its range references
are lines L - 8, L - 7, L - 6, L - 2, L - 1 and the live cell of line L, at
cell d. The CUT's macro holds line L - 4 next to a guard line (L - 3 or
L - 5), which is never a reference, so port 1 of that macro is free for the
CUT stream. Port 1 of the other three macros reads word d, which yields all
five stored references. Port 0 carries only the writes and the preloads. The
new cell is written through port 0 one cycle after its word was read on port
1, with a byte mask selecting its half, so the read and the write never meet
on one word.

.. list-table::
   :header-rows: 1
   :widths: 8 17 22 33 20

   * - L mod 8
     - Write (port 0)
     - CUT stream (port 1)
     - Reads of word d (port 1)
     - Next window (line L - 3)
   * - 0
     - D0, half 0
     - D2, guard L - 3
     - D0 (L - 8, L - 7), D1 (L - 6), D3 (L - 2, L - 1)
     - from the stream's read
   * - 1
     - D0, half 1
     - D2, guard L - 5
     - D0 (L - 8, L - 1), D1 (L - 7, L - 6), D3 (L - 2)
     - port 0 of D3
   * - 2
     - D1, half 0
     - D3, guard L - 3
     - D1 (L - 8, L - 7), D2 (L - 6), D0 (L - 2, L - 1)
     - from the stream's read
   * - 3
     - D1, half 1
     - D3, guard L - 5
     - D1 (L - 8, L - 1), D2 (L - 7, L - 6), D0 (L - 2)
     - port 0 of D0
   * - 4
     - D2, half 0
     - D0, guard L - 3
     - D2 (L - 8, L - 7), D3 (L - 6), D1 (L - 2, L - 1)
     - from the stream's read
   * - 5
     - D2, half 1
     - D0, guard L - 5
     - D2 (L - 8, L - 1), D3 (L - 7, L - 6), D1 (L - 2)
     - port 0 of D1
   * - 6
     - D3, half 0
     - D1, guard L - 3
     - D3 (L - 8, L - 7), D0 (L - 6), D2 (L - 2, L - 1)
     - from the stream's read
   * - 7
     - D3, half 1
     - D1, guard L - 5
     - D3 (L - 8, L - 1), D0 (L - 7, L - 6), D2 (L - 2)
     - port 0 of D2

CUT window and preload
~~~~~~~~~~~~~~~~~~~~~~

With D the ``DOPPLER_REFS`` parameter, the Doppler references of a CUT are the
cells 2 to D + 1 either side of it on its own line. The CFAR keeps a window of
2D + 3 cells centred on the CUT (15 at the planned D = 6) and shifts it by one
cell a cycle. The CUT stream reads cell ``(d + D + 2) mod 256`` of line L - 4,
which is the cell that enters the window next. Near the end of a line these
addresses wrap to cells 0 to D + 1, so the wrap needs no extra read.

In the last 2D + 3 cycles of a line the stream addresses are exactly the cells
of the next line's first window (cells 256 - D - 1 to 255 and 0 to D + 1). The
next window, line L - 3, is preloaded at those addresses. When L - 4 and L - 3
share a word the stream's own read returns both, and otherwise port 0 of the
macro of line L - 3 reads them. That macro is never the write macro, as the
table shows. In the third flush line (below) port 1 of that macro reads them
instead.

Range edges
~~~~~~~~~~~

A range reference outside the CUT's map is replaced as the specification
(section CFAR) describes. The mirror about the CUT comes first. Where the
mirror is outside too, the nearest range reference line inside the map stands
in, and where none is inside, the CUT. The guard lines are never used, because
in a five-line map a guard line shares its word with the CUT stream and is not
read. In a five-line map, CUT line 1 has references at lines -3, -2, -1, 3, 4
and 5, which become 3, 4, 3, 3, 4 and 4. Every replacement line is one of the
references already read at word d, so the edge rule is a selection in the
CFAR and needs no extra port.

Flush
~~~~~

The last four lines of a map have no line four below them to trigger their
CUTs. After a map's last cell a flush counter therefore runs four more lines
(1,024 slots) at the map's own cell rate, and every word of the map leaves at
the constant latency whether or not another map follows. Flush lines carry no
live cell and write nothing. ``rmf_lr_input`` keeps ``advance`` high for 1,043
cycles after the last cell. That covers the four flush lines and 19 more
steps, which carry the last flush slot into the output path.

A map that starts during the flush takes the number of the flush line in
progress for its first line, and its cells enter one a cycle behind the flush.
Each cycle in which it pauses while the flush runs is an empty slot, so the map
then falls one slot further behind the flush.
Its first four lines are written while the flush still streams the old map's
CUT lines, and its own CUTs begin at its fifth line, after the flush has
ended. A write that would meet a read of the same word waits one cycle.

The pauses can leave the new map up to three lines behind the flush. Its
line 0 is global line E + 1, and when the old map ended on an even line E, line
E + 1 shares a macro with line E, which the third flush line preloads as its
next window. Through port 0 that preload would hold the port for 2D + 3 cycles
while the new map still writes its line 0 there, and the two-entry write queue
would overflow (lags of 493 to 750 slots failed in release 1.0). In the third
flush line only one line of the old map lies above the CUT, so the +2 range
reference is a mirror and port 1 of that macro reads nothing else. The preload
therefore reads through port 1 there, and port 0 carries only writes at any
lag. The first two flush lines preload through port 0 as usual, and no write of
the new map can share their macro, since it is at most as far as the flush. An
assertion in ``rmf_line_delay`` holds that no port is asked for twice in a
cycle and that no word is read and written in one cycle.

A map that ends while a flush runs (a map shorter than five lines, a format
error) leaves the running flush alone and gets no flush of its own, so only
its own words are lost. The clip guard revision drops that map's clip flag
with its words.

The first window of a map is preloaded through port 0 of its line's macro in
the last 2D + 3 cycles of the map's fourth line. Port 0 is free there because
that line's writes go to another macro. The first plan used port 1 instead,
which meets the flush's CUT stream. Take an old map ending on an even global
line E and a new map starting g idle cycles later (g = 0 for back to back).
The new map's first line is E + 1, which shares a macro with E, and the flush
streams line E through port 1 of that macro during its last line. The new
map's preload runs at flush positions ``g + 256 - (2D + 3)`` to ``g + 255``,
so the two reads meet for every g from 0 to 2D + 2. With D = 6, a five-line
map on lines 0 to 4 and g = 1, the stream needs word 250 at flush position 242
while the preload needs word 249. The bench therefore sweeps every gap from 0
to 2D + 3 after maps ending on even and odd lines.

Latency
-------

The latency is the 1,024 cycles by which the range window looks ahead (four
lines) plus the pipeline stages, and the specification fixes it at exactly
1,046 cycles against its limit of 1,048. The front end delays exactly 13
stages from the port to the fused cell. The back end (line-delay read, window,
rank and threshold, output register) makes up the remaining nine, and its
exact split belongs to the RTL and may be revised as long as the total stays
1,046.

=============================  ======================  ======
Stage                          Unit                    Cycles
=============================  ======================  ======
Input register                 ``rmf_lr_input``             1
Gather                         ``rmf_gather``               4
Resampler                      ``rmf_resampler``            5
Combiner                       ``rmf_combiner``             3
Range look-ahead (4 lines)     ``rmf_line_delay``       1,024
Window, rank and threshold     ``rmf_line_delay``,          8
                               ``rmf_cfar``
Output register                ``rmf_cfar``                 1
Total                                                   1,046
=============================  ======================  ======

A cell sampled at edge n is in the input register after edge n, and stage k
loads at edge n + k - 1. The output register therefore loads at edge
n + 1,045, and downstream samples the word at edge n + 1,046.

Register port and crossings
---------------------------

The register port is a four-phase request and acknowledge in ``clk_reg``. The
register file, the coefficients, the status bits and the gain table's host
port live in ``clk_core``. ``rmf_reg_if`` carries each access across as
follows.

=============================  ===========  ==============================================
Signal                         Direction    Crossing
=============================  ===========  ==============================================
Request level                  reg to core  ``rmf_sync``
Address, write enable, data    reg to core  Held in ``clk_reg`` registers without reset,
                                            loaded before the request rises
Acknowledge level              core to reg  ``rmf_sync``
Read word                      core to reg  Held in ``clk_core`` registers without reset,
                                            loaded only when an access is performed, and
                                            copied into ``clk_reg`` when the synchronized
                                            acknowledge rises
LATE status to ``reg_irq``     core to reg  ``rmf_sync``, then ``reg_irq`` from a
                                            ``clk_reg`` register
=============================  ===========  ==============================================

The request toward the core drops when the synchronized acknowledge rises, and
``reg_ack`` falls only when ``reg_req`` falls. A reset of either side
therefore never shows a wrong word with ``reg_ack`` high and never
acknowledges one access twice (design review R5). The holding registers have
no reset on purpose. A core reset cannot clear a read word that ``clk_reg`` is
still capturing, and a register reset cannot change the address or data of an
access that the core may still perform, so an abandoned access is performed as
requested or not at all (R21).

The qualified data are stable for at least two destination cycles before they
are used. The constraints hold those paths to a maximum delay shorter than
that, and no path inside a clock domain is cut or given extra cycles.

A host access to the gain table uses port 0 of T, and the combiner's line
read uses port 1. When both want the same word the line read wins and the host
access is made in the next cycle.

Resets
------

Each reset is asserted asynchronously and released through ``rmf_reset_sync``
in its own domain, so the logic leaves reset on the second rising edge after
the port rises. Control registers take the synchronized reset. Datapath
registers and the crossing's holding registers have none.

==============  ======================  ================================================
Reset           Minimum length          Clears
==============  ======================  ================================================
``rst_core_n``  16 ``clk_core`` cycles  Pipeline control, fill, flush, status,
                                        configuration and the core side of the
                                        register port. Memories keep their contents.
``rst_reg_n``   4 ``clk_reg`` cycles    The ``clk_reg`` side of the register port.
==============  ======================  ================================================

The minimum lengths are the specification's. A register reset of 4
``clk_reg`` cycles (200 ns) is 16 ``clk_core`` cycles, so the core sees the
request drop (three cycles) and returns to idle before the reset ends. A core
reset of 200 ns lets an acknowledge that was already in the ``clk_reg``
synchronizer be taken or dropped there before the core can answer again, and
the core side also holds a new request off for 15 cycles after its reset, so
a repeated read never changes the word while ``clk_reg`` copies it. During
a core reset ``sr_tready`` and ``out_tvalid`` stay low and a pending register
access waits. After it, long-range cells are dropped up to and including the
next ``lr_tuser``, and short-range beats until the next ``sr_tuser``, so the
block never takes a cell in mid-map for the first of a map.

Clocks
------

``clk_core`` (12.5 ns) enters on the west edge beside the long-range inputs,
since the FFT engine shares it. It is built as one balanced tree over every
register and the 18 SRAM clock pins. On the 256x32 ``clk0`` sits on the port 0
face and on the 512x32 at the strip end of the west face, so the tree reaches
the strips through the channels. ``clk1`` sits on the band face.

The tree is built by script (``flow/clock_plan.tcl``), not by the tree
builder, because each unit has one clock gate over up to a few thousand
registers spread along the band. Handed such a gate as one sink, the builder
hangs a deep tree below it, and the insertion delay then differs by the
gate's place and fan-out. Instead every path from the pin to a register has
the same eight cells:

=========  ==============================================================
Level      Cells
=========  ==============================================================
Root       One ``clkbuf_16`` at the west pin
Repeater   One ``clkbuf_16`` half way to the band's centre
Centre     One ``clkbuf_16`` at the band's centre
Half       One ``clkbuf_16`` at the middle of each half of the band
Spine      Eight ``clkbuf_16``, one at the middle of each eighth of the
           band, each driving the stretch of spine along the band's
           centre line in its eighth
Tap        ``clkbuf_8`` or ``clkbuf_16`` on the spine, each feeding up to
           four stages nearby, and a ``clkbuf_16`` for each stage in the
           edge strips
Stage      A clone of the gate for gated registers (same enable and test
           enable), or for ungated registers and the SRAM clock pins a
           clock buffer sized to a clone's delay
Leaf       A ``clkbuf_8`` or ``clkbuf_16`` over at most 16 sinks within
           120 um
=========  ==============================================================

Sinks are grouped by gate and by zone (south strip, band, north strip,
north-east pocket), so no leaf spans a macro row. A buffer stage takes up to
four leaf clusters within 300 um and a gate clone up to three within 150 um,
since a ``sdlclkp_4`` is weaker than a ``clkbuf_16``. No trunk net runs more
than 650 um, and every branch from the centre has the same length. Each
level is then sized as a whole, twice from the top, to the drive whose delay
lies nearest the level's median, and any cell whose edge is still slower
than its limit takes the next size up. On the placement estimate at ss the
limit is 0.16 ns at the leaves, 0.32 ns at the stages and taps and 0.40 ns
on the trunk. Routed, the register clock pins came out up to 25% above that
estimate and at tt about 0.62 of ss, and stage and tap nets up to twice the
estimate (a strip tap's net through a channel 2.3 times), so these limits
keep clock pins under the specification's 150 ps at tt and every tree pin
under 0.75 ns at ss. The root and spine nets keep the default routing rule.
A rule of double width and spacing on met3 and met4 routed clean at first,
but the band's met3 is 80% used, and the incremental routes after detailed
routing then broke the spine nets. Register names and the RTL are unchanged
by the cloning. ``make clock-latency`` reports the insertion delay by level
and fails when the mean at ss is over 4.0 ns or the spread over registers
and SRAM clock pins is over 1.0 ns. The builder builds only ``clk_reg``.

The macros register address and controls at the rising edge and drive read
data after the falling edge (0.34 to 0.48 ns after it, an estimate from the
typical-only model). Every macro-to-register path therefore has half a period
(6.25 ns), and any skew between the macro's clock pin and its capture register
comes straight off it. A read pin may drive only 27.6 fF (an estimate from the
same model), so every read pin has its capture register within its halo's
width. The address and mask pins carry a 0.04 ns slew limit in the same model
that no cell meets at ss. They are listed under ``[[timing.macro_pin]]`` with
that reason, the constraints set a limit that the layout meets, the flow reads
a run-time copy of the macro Liberty without the 0.04 ns limit, and each pin
has a strong driver at the halo's edge.

``clk_reg`` (50 ns) enters on the south edge through the mouth of S1 and
clocks only its ``clk_reg`` side, the synchronizers
into that domain and the register reset synchronizer. The two clocks are
asynchronous.

Scan
----

Every register is a scan flop. The ``clk_core`` registers form seven chains of
balanced length (``scan_in[6:0]``), and the ``clk_reg`` registers one short
chain (``scan_in[7]``). Chains are stitched by location, no chain crosses a
clock domain and none ends on a synchronizer's first stage. The chain lengths
come from the scan insertion run.

Shift runs both clocks at 40 ns (25 MHz) with ``scan_en`` and ``scan_mode``
high. In ``scan_mode`` each domain's reset comes straight from its port
through a mux in ``rmf_reset_sync``, so shifting a zero through the
synchronizer flops never resets a domain. While ``scan_en`` is high the clock
gates are forced on through their test enable and the SRAM chip selects are
held inactive. The sign-off shift mode leaves both pins free, so that their
edges are timed against both clocks at 25 MHz (10.0 ns in, as every shift
port), and capture is timed there too. A scan shift simulation through every
chain runs on the final netlist.

Clock gating
------------

All gates are ``rmf_clock_gate`` instances (``sky130_fd_sc_hd__sdlclkp``)
with the test enable on ``scan_en``.

======================================================  ==============================
Gated registers                                         Enable
======================================================  ==============================
Pipeline registers of the gather, resampler, combiner,  ``advance`` (a cell of a map
line delay and CFAR, one gate a unit                    or a flush slot)
Configuration registers and coefficients                Their write strobe
Tile fill path                                          A beat taken or a write
                                                        pending
======================================================  ==============================

The input register, the counters and the control state of the handshake are
clocked every cycle.

Floorplan
---------

Outline
~~~~~~~

The macros take most of the outline, so the outline follows from them. Every
macro has a hard keep-out halo of 20 um on all four faces, so the channels
between neighbouring macros are 40 um of routing. Placeable edge strips 30 um
deep run along the north and south core edges.

==============================  ==========================================  ===================
Item                            Derivation                                  Size
==============================  ==========================================  ===================
256x32 with halos               (479.78 + 40) x (397.50 + 40) um            0.2274 mm2, x 8
512x32 with halos               (683.10 + 40) x (416.54 + 40) um            0.3301 mm2
Macros with halos                                                           2.149 mm2
Minimum core width              5 x 479.78 + 4 x 40 + 2 x 20 um             2,598.9 um
Core                            channels of 87 sites (40.02 um), edge       2,599.46 x
                                halos of 44 sites (20.24 um), 478 rows      1,300.16 um
Die (the outline)               2:1, core 8.16 um above the south edge      2,632.96 x
                                and 16.56 um east of the west edge          1,316.48 um
Core area                                                                   3.380 mm2
Area left by macros and halos   3.380 - 2.149                               1.230 mm2
Cells and taps at 46%           0.46 x 1.230                                0.566 mm2
Band height                     1,300.16 - 2 x (30 + 20 + 397.50 + 20) um   365 um
Band height under T             365 - (416.54 - 397.50) um                  346 um
North row with halos            2 x 20.24 + 3 x 479.78 + 683.10             2,283.0 um
                                + 3 x 40.02 um
North-east pocket               2,599.46 - 2,283.0 um, 437.5 um deep        316 um wide
==============================  ==========================================  ===================

The south row (five 256x32 macros, four channels and two edge halos) sets the
width, rounded up to whole sites, and the height follows at 2:1 on whole rows.
The die adds a pin margin around the core and is exactly 2:1. The band faces of the two rows are then snapped onto a 6.9 um grid on which the
SRAM pins route cleanly, which leaves a band of about 360 um (340 um under T).
The area left by macros and halos is made up of the two strips, the band and
the pocket (0.156, 0.935 and 0.138 mm2). At about 12.5 um2 a cell once mapped,
the planned 36,000 cells take about 0.45 mm2, and a quarter more for scan, the
clock tree, repair and taps gives about 0.56 mm2, so the first outline is the
smallest one that the rows allow, at about 46%.

The first synthesis (run 01 in runs/) counted 62,130 cells at ``DOPPLER_REFS``
6 and 57,435 at 3, with about 0.40 and 0.37 mm2 of standard cells. The count
is far above the planned 36,000 because the mapping that gives fast adders at
ss averages 6.5 um2 a cell, not 12.5, while the area is close to the plan's.
``DOPPLER_REFS`` is set to 3, the accepted value whose count comes nearest
36,000. Placed with taps, scan and repair, the cells and taps took 0.49 mm2 (run
03), so the first passes ran with band-face halos 52 um deep and a band about
300 um high, which used 45.6% of the area left by macros and halos.

The outline is recomputed at RTL freeze from the cell area of the routed
block, since utilization counts every cell that the layout holds. If that
area is larger than 46% of the minimum outline's free area, the outline grows
at 2:1. If it is smaller, the outline stays at the minimum and the band-face
halos deepen until the area left holds the cells at 46%.

At freeze the first routed pass holds 539,151 um2 of cells and taps after
repair at global route (run 06), against 487,772 um2 placed. That needs 1.172
mm2 of free area at 46%, less than the minimum outline's 1.230 mm2, so the
outline stays at the minimum. The free area must fall by 0.058 mm2, which over
the 4,881 um of band faces is 12 um on each band-face halo, so they are 32 um
deep. A placed database is then held to 46 / 1.105 = 41.6%, the 10.5% being
what the clock tree, hold buffers and repair added in that pass. The frozen
outline is:

==============================  =======================================
Item                            Value
==============================  =======================================
Die                             2,632.96 x 1,316.48 um (3,466,239 um2)
Core                            2,599.46 x 1,300.16 um (3,379,714 um2)
Band-face halos                 32 um
Area left by macros and halos   1.172 mm2
==============================  =======================================

Note that the halos do not change the routing room. Signal wires may cross a
halo, so the band's horizontal tracks are the 400 um between the two rows'
band faces whatever the halo depth, and only the cell density changes.

Rows and orientation
~~~~~~~~~~~~~~~~~~~~

The macros form two rows, one against each edge strip, with the logic band
between them. The north row is mirrored (MX) and the south row is R0, so every
port 1 (``dout1``, ``clk1``) faces the band and every port 0 (``din0``,
``dout0``, ``wmask0``) faces an edge strip. MX keeps the east and west faces
where they are.

=====  ================================  ===========  ==============================
Row    West to east                      Orientation  x from the core's west edge (um)
=====  ================================  ===========  ==============================
North  G0, G1, T, D0, then the pocket    MX           20.24, 540.04, 1,059.84,
                                                      1,782.96
South  G2, G3, D1, D2, D3                R0           20.24, 540.04, 1,059.84,
                                                      1,579.64, 2,099.44
=====  ================================  ===========  ==============================

The tile banks sit in the western half, one pair in each row, so port 1 of
all four faces the gather. The gain table sits above the combiner. The
line-delay macros sit in the eastern half with the CFAR between them.

Band and strips
~~~~~~~~~~~~~~~

The western 1,040 um of the band, under the tile banks, holds the input
register, the tile fill, the gather, the resampler and the combiner. The
register file and ``rmf_reg_if`` follow under T and D1. The CFAR takes the
band under D0, D2 and D3 and the pocket, with the output register at the east
edge.

The edge strips hold port 0's capture, write and address registers, the port 1
address registers and the buffers of the paths that leave them. Port 0
addresses are made in the strip by local counters (fill pointer, straddle
address as the port 1 address plus one, line-delay write and preload
addresses), so only strobes, data and the early port 1 addresses cross the
channels. Read data crosses as 16 selected bits a macro, except for T, whose
host reads need the whole word.

Pins
~~~~

=====  ==================================================  ====  =========  ==================
Edge   Ports                                               Pins  Clock      Budget (func)
=====  ==================================================  ====  =========  ==================
West   ``lr_tvalid``, ``lr_tdata``, ``lr_tlast``,          25    clk_core   5.0 ns in
       ``lr_tuser``, ``lr_tid``, ``clk_core``,
       ``rst_core_n``
West   ``sr_tvalid``, ``sr_tready``, ``sr_tdata``,         40    clk_core   6.2 ns in and out
       ``sr_tlast``, ``sr_tuser``, ``sr_tid``
East   ``out_tvalid``, ``out_tdata``, ``out_tlast``,       35    clk_core   5.6 ns out
       ``out_tuser``
South  ``reg_*``, ``clk_reg``, ``rst_reg_n``               86    clk_reg    20 ns in and out
South  ``scan_en``, ``scan_mode``, ``scan_in``,            18    both       25% of the period
       ``scan_out``
=====  ==================================================  ====  =========  ==================

The west and east pins sit at the ends of the band. The south pins lie below
the south row and reach the band only through its channels, so they are
spread over the mouths of all six south-row channels.
Each mouth takes a share of the south pins in proportion to its width, in the
order of the table.

=======  ===================================================================  ====
Mouth    South pins                                                           Pins
=======  ===================================================================  ====
SW       ``scan_in[7:0]``, ``scan_en``, ``scan_mode``                           10
S1       ``rst_reg_n``, ``clk_reg``, ``reg_req``, ``reg_we``, ``reg_ack``,        21
         ``reg_irq``, ``reg_addr[14:0]``
S2       ``reg_addr[15]``, ``reg_wdata[19:0]``                                  21
S3       ``reg_wdata[31:20]``, ``reg_rdata[8:0]``                               21
S4       ``reg_rdata[29:9]``                                                    21
SE       ``reg_rdata[31:30]``, ``scan_out[7:0]``                                10
=======  ===================================================================  ====

Channels
~~~~~~~~

The channels run north and south, so nets along them use the vertical layers
(met2 and met4). met1 and met3 cross them and serve the pins on the macros'
east and west faces (port 0 address and selects at the strip end, ``csb1`` at
the band end) and the strap stubs. A channel contains no cells.

=====  ==========  ==========  ======================  =========================
Layer  Direction   Pitch (um)  Tracks in a 40 um       Tracks in a 20 um
                               channel                 edge halo
=====  ==========  ==========  ======================  =========================
met1   horizontal  0.34        crossing only           crossing only
met2   vertical    0.46        86                      43
met3   horizontal  0.68        crossing only           crossing only
met4   vertical    0.92        43, less 10 for straps  21, less 10 for straps
=====  ==========  ==========  ======================  =========================

The strap pair (two 3.2 um straps 2 um apart) with its 0.4 um wide-metal
spacing blocks about ten met4 tracks. That leaves 119 free tracks in a
channel and 54 in an edge halo. We plan to 85% of them, 101 and 45 nets.

The nets along each channel are the port traffic of the macros beside it,
about five nets of clock, reset and scan for the strip segment it serves, and
the south pins at its mouth. A tile bank sends its port 1 address (7 nets)
through the channel on its east side and its straddle data and strobes (19)
through the other. The fill's 32-bit write data enters each strip once, in the
channel between the row's two tile banks, and runs along the strip to both. A
line-delay macro sends its write data and strobes (19) west and its preload
data, strobes and port 1 address (25) east. T sends its host address, write
data and selects (43) west and its host read word and port 1 address (39)
east.

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 9 31 9 8 7 8

   * - Channel
     - Between
     - Width (um)
     - Usable tracks
     - Port traffic
     - Clock, reset, scan
     - South pins
     - Nets
     - Use
   * - NW
     - edge, G0
     - 20
     - 45
     - G0 straddle 19
     - 5
     - 0
     - 24
     - 53%
   * - N1
     - G0, G1
     - 40
     - 101
     - G0 address 7, fill data 32, G1 straddle 19
     - 5
     - 0
     - 63
     - 62%
   * - N2
     - G1, T
     - 40
     - 101
     - G1 address 7, T host 43
     - 5
     - 0
     - 55
     - 55%
   * - N3
     - T, D0
     - 40
     - 101
     - T host read and address 39, D0 write 19
     - 5
     - 0
     - 63
     - 62%
   * - D0 east
     - D0, pocket
     - 20
     - open
     - D0 preload and address 25
     - 5
     - 0
     - 30
     - open
   * - SW
     - edge, G2
     - 20
     - 45
     - G2 straddle 19
     - 5
     - 10
     - 34
     - 76%
   * - S1
     - G2, G3
     - 40
     - 101
     - G2 address 7, fill data 32, G3 straddle 19
     - 5
     - 21
     - 84
     - 83%
   * - S2
     - G3, D1
     - 40
     - 101
     - G3 address 7, D1 write 19
     - 5
     - 21
     - 52
     - 51%
   * - S3
     - D1, D2
     - 40
     - 101
     - D1 preload and address 25, D2 write 19
     - 5
     - 21
     - 70
     - 69%
   * - S4
     - D2, D3
     - 40
     - 101
     - D2 preload and address 25, D3 write 19
     - 5
     - 21
     - 70
     - 69%
   * - SE
     - D3, edge
     - 20
     - 45
     - D3 preload and address 25
     - 5
     - 10
     - 40
     - 89%

D0's east halo opens onto the pocket, which is placeable, so its traffic does
not need a channel. The fullest channels are S1, where the fill data meets
the register pins, and the east edge halo SE. Soft placement blockages 25 um
deep keep the channel mouths clear of logic for the channels' own nets and
buffers. The counts are the planned nets, and the global-route overflow of
each run shows whether the channels hold them.

The band faces get the same treatment. Repair after global placement buffers
the SRAM outputs and the nets into the macros right at their pins, which lie
in the halos, and legalization moves those buffers into the band's first
rows. In run 16 they pushed the combiner's adder, which sits against the face
of D0, from about 45% to 77 to 90% in 20 um tiles, and the detailed router
spent hours there (review row R36). Soft blockages five rows (13.6 um) deep
along every macro's band face keep global placement's logic out of those
rows, so the buffers have room there.

Power grid
~~~~~~~~~~

The block's grid is met1 rails under the cells, met4 straps over the band,
the pocket and the strips, and a met4 strap pair (VPWR and VGND, each at
least 3.2 um wide) in every channel and edge halo. The straps over the band
and the strips end at the halo edge, so no strap lies in front of an SRAM pin.
Every channel's pair has the same order, so each macro face is nearer one
rail's strap, and met3 stubs join that strap to the macro's ring on that face
only. The other rail comes in on the opposite face, and no stub runs under
the other rail's strap, where it would meet that strap's via stacks. The grid
is checked against every SRAM pin's access before anything is placed on it
(``flow/pdn_check.tcl``, in the floorplan step). The
chip's met5 mesh runs east to west over the block and feeds the met4 straps
where it crosses them. The block itself uses no met5, and IR drop is analysed
with those crossings as the sources and 6 mW per macro.

The rail budget is 2% of 1.8 V, 36 mV on each rail. The channel straps are
the weakest part of the grid because they are long and narrow.

==================================  ==================================  ==========
Item                                Derivation                          Value
==================================  ==================================  ==========
Current per macro                   6 mW / 1.8 V                        3.3 mA
Current per channel strap           half of each of two macros          3.3 mA
Channel strap length                397.50 + 2 x 20 um                  about 440 um
Strap resistance                    440 / 3.2 squares x 0.047 ohm       6.5 ohm
Drop, fed at one end, load spread   3.3 mA x 6.5 ohm / 2                about 11 mV
Drop at the maximum sheet           0.056 ohm a square                  about 13 mV
resistance
Edge-halo strap (half a macro)      1.7 mA x 6.5 ohm / 2                about 5 mV
==================================  ==================================  ==========

The estimate feeds each strap from a single met5 crossing at one end, which
is the worst case. The channels beside T are 457 um long and come to about 11
mV as well. That leaves about 25 mV of the budget for the crossings, the
stubs and the band grid. The drop in the band depends on the power of the
logic, which comes from the workload run, and the signoff IR analysis gives
the final figure. The 6 mW per macro is the specification's assumption, not a
figure from the SRAM model.

ECO site
~~~~~~~~

The clipping guard ECO reads the eight gathered samples and changes the
combiner's short-range select. The gather's sample output registers and the
combiner's select are therefore placed side by side at the east end of the
tile-bank section of the band, with the register file, which gets the new
status bit, just east of them. The floorplan holds the last 120 um of the
tile-bank section, up to the east edge of G3, to 35% placement density, so the ECO's cells (at most 150, under 2,000 um2 at 12.5 um2 each) can
be added without moving many neighbours. New ECO flops take the nearest
existing clock leaf and the nearest scan chain, since the macro placement,
pins, power grid and clock tree are frozen for the ECO.

Closure of the frozen design
----------------------------

The first whole sign-off run (run 11) left eight checks open. Each class has
one cause, and each fix is a row of *Design review of the range-Doppler map
fuser* (R25 to R32).

* Supply wiring. The band straps ended on the SRAM pin faces and one stub
  crossed both straps of channel N3. The grid above fixes both, and the
  floorplan step stops on any fault of that kind.
* Long nets. The flow added its antenna diodes after its slew repair, so long
  nets carried diodes unbuffered. Wires over 500 um are now broken by buffers
  after the clock tree, the diodes go in at global routing with a 20% ratio
  margin, and slew and timing repair run again after them, with a 20% margin
  on slew and capacitance. What detailed routing still leaves goes to a
  scripted repair on the routed database (``flow/route_eco.tcl``), which
  locks the old cells and routes only the nets that it touches.
* Clock leaves. A leaf of the tree builder could take read-capture registers
  on both sides of a macro row. Each long leaf is now split by region (strips,
  band, the channels between macros), and every group away from the leaf
  buffer gets a copy of that buffer fed from the same net, so its latency
  stays the leaf's.
* Port registers. Registers that a data port reaches are held within 0.2 ns
  of their clock's mean arrival at the tree, against the 0.5 ns of the
  specification.
* Scan ports. Every ``scan_in`` and ``scan_out`` gets a buffer at its pin
  when the chains are stitched.
* ECO site. From the first detailed placement on, every free stretch of a
  row in the site carries a placement blockage of its own, so no repair
  buffer, clock buffer or diode is legalized there, and before routing any
  other cell found in the box is moved out first. The blockages stay through
  the routed repair, and only the clip guard ECO removes them.

The band has about as many horizontal tracks as its nets need, so each routed
run records the router's iterations and the band's global-route use. If the
route still fails to converge with these fixes, the fallback is a reviewed
floorplan change that turns the rows so that port 0 faces the band.

Clip guard ECO
--------------

The map DMA writes 65535 where a short-range power clipped, and a clipped
sample makes the interpolated short-range term wrong. The ECO revision drops
the short-range term of a cell when any of its eight gathered samples is
65535, flags each map in which that happened in a read-only STATUS bit
(CLIP), and reads 0x524D4602 at ID. *Interface of the range-Doppler map
fuser* gives the rules for both revisions. The base
revision ships until the saturation policy is approved, and both are signed
off.

The change is made on the signed-off routed base. Macro placement and
orientation, pins, pin order, outline, power grid and the clock tree's
buffers stay as they are. A compare at the gather's stage-4 sample registers
qualifies ``gather_use_short``, so the flag travels with its cell to the
combiner's select, and the per-map flags and CLIP sit in the register file.
The new cells go into the ECO site and the register file beside it, each new
flop hangs on an existing leaf of the ungated ``clk_core`` tree and joins the
nearest ``clk_core`` scan chain away from its end, and only touched nets are
routed again, within 150 cells added and 400 moved. The frozen RTL and flow
scripts stay as they are: the RTL and bench changes are patches in ``eco/``,
applied to a copy, and the ECO revision has its own sign-off configuration
(``signoff/rmf_eco.toml``) with the same limits.

Changes against the first plan
------------------------------

The specification settled these points differently from the first plan.
Each is a fix listed in *Design review of the range-Doppler map fuser*.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Change
     - Row
   * - Map numbers on both streams (``lr_tid``, ``sr_tid``) with pairing
       rules, instead of pairing by arrival order
     - R18
   * - The fill protects the lines that the current or the next map can
       still need, instead of only the current line's taps
     - R19
   * - A map's first window is preloaded through port 0 of its line's macro,
       instead of port 1
     - R20
   * - Address, data and read word cross in holding registers without reset
     - R21
   * - A line uses the short-range term only when all four taps lie inside
       the short-range map
     - R22
   * - Where a range reference and its mirror both lie outside the map, the
       nearest range reference line inside the map stands in, then the CUT,
       instead of the nearest map line
     - R23
   * - ``out_tlast`` and ``out_tuser`` come from the block's own count, and
       wrong markers, short maps and maps over 512 lines set LR_FORMAT
     - no row
