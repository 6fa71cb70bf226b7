Interface of the range-Doppler map fuser
========================================

The ``rmf`` block takes the long-range map from the FFT engine and the
short-range map from the map DMA, resamples the short-range map onto the
long-range grid, adds the two as a weighted noncoherent sum and runs an
ordered-statistic CFAR on the result. It delivers one fused, tested cell per
``clk_core`` cycle at a constant latency. This document gives everything that
can be seen at the ports and registers. The numbers here are the ones the
reference model (``model/rmf_model.py``) and the testbench check.

The block is delivered in two revisions, which differ only as listed below.
Everything else in this document holds for both.

==========  ===========  =============================================================
Revision    ID           Difference
==========  ===========  =============================================================
Base        0x524D4601   The shipping revision.
Clip guard  0x524D4602   Drops the short-range term of a cell that meets a clipped
                         short-range sample (see clip guard), and flags each map
                         in which that happened in STATUS bit 4 (CLIP).
==========  ===========  =============================================================

Clocks and resets
-----------------

==============  =========  =========================================================
Port            Direction  Description
==============  =========  =========================================================
``clk_core``    in         80 MHz (12.5 ns). Every stream port and the datapath.
``rst_core_n``  in         Core reset, active low, asserted asynchronously.
``clk_reg``     in         20 MHz (50 ns), asynchronous to ``clk_core``.
``rst_reg_n``   in         Register-port reset, active low, asserted asynchronously.
==============  =========  =========================================================

Each reset is released through a two-stage synchronizer in its own domain, so
the logic leaves reset on the second rising edge of its clock after the port
rises.

Ports
-----

All stream ports are sampled on the rising edge of ``clk_core``. The register
port is sampled on the rising edge of ``clk_reg``.

=================  ====  =====  ===========================================================
Port               Dir   Width  Description
=================  ====  =====  ===========================================================
``lr_tvalid``      in    1      Long-range cell valid. No TREADY: a valid cell is always taken.
``lr_tdata``       in    16     Long-range cell power, unsigned.
``lr_tlast``       in    1      Last cell of a line (the 256th).
``lr_tuser``       in    1      Last cell of a map (also the last cell of a line).
``lr_tid``         in    4      Map number, constant over a map.
``sr_tvalid``      in    1      Short-range beat valid.
``sr_tready``      out   1      The fill takes the beat on this edge.
``sr_tdata``       in    32     Two short-range Doppler cells, even cell in bits 15:0.
``sr_tlast``       in    1      Last beat of a line (the 64th).
``sr_tuser``       in    1      First beat of a map.
``sr_tid``         in    4      Map number, constant over a map.
``out_tvalid``     out   1      Output word valid. No back-pressure.
``out_tdata``      out   32     Output word, see below.
``out_tlast``      out   1      The word is the last cell of a line.
``out_tuser``      out   1      The word is the last cell of a map.
``reg_req``        in    1      Register request (four-phase).
``reg_ack``        out   1      Register acknowledge.
``reg_we``         in    1      1 for a write.
``reg_addr``       in    16     Byte address, bits 1:0 ignored.
``reg_wdata``      in    32     Write data.
``reg_rdata``      out   32     Read data, valid while ``reg_ack`` is high.
``reg_irq``        out   1      High while the LATE status bit is set, through a synchronizer into ``clk_reg``.
``scan_en``        in    1      Scan shift enable.
``scan_mode``      in    1      Test mode: reset bypass.
``scan_in``        in    8      Scan chain inputs (chains 0 to 6 on ``clk_core``, 7 on ``clk_reg``).
``scan_out``       out   8      Scan chain outputs.
=================  ====  =====  ===========================================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

Long-range stream
-----------------

A map has 256 Doppler cells a line and 5 to 512 lines, sent line by line with
Doppler index ``d`` from 0 to 255. Inside a map the FFT engine sends one cell
every cycle. The block counts cells itself: a line ends at its 256th cell and
a map ends at the line in which ``lr_tuser`` is seen on the 256th cell. The
map number on ``lr_tid`` is taken from the map's first cell.

Maps may follow each other back to back, or after any gap. The first cell
after a map's last cell starts a new map.

Protocol errors set a status bit and are otherwise tolerated:

* ``lr_tvalid`` low between the first and last cell of a map is a pause
  (status PAUSE). No cell is lost or invented, because the pipeline advances
  only on valid cells. The words still inside the pipeline leave later by the
  length of the pause (see latency).
* ``lr_tlast`` high on a cell that is not the 256th of its line, or low on
  the 256th, and ``lr_tuser`` high on a cell that is not the 256th, set
  LR_FORMAT. The block keeps its own count, and ``lr_tuser`` on another cell
  is ignored.
* A map that ends before its fifth line, or runs past 512 lines, sets
  LR_FORMAT. Lines past 512 take gain word ``r mod 512``.

After a core reset, long-range cells are dropped up to and including the
next cell with ``lr_tuser`` high. The next valid cell is the first of a map.
Dropped cells are not checked for format errors. Cells sampled at the first
two rising edges after ``rst_core_n`` rises are ignored, a marker among them
included, because the logic is still in reset there.

Short-range stream
------------------

A short-range line has 128 Doppler cells in 64 beats, even cell ``2b`` in bits
15:0 and odd cell ``2b + 1`` in bits 31:16 of beat ``b``. ``sr_tlast`` marks
the 64th beat and ``sr_tuser`` the first beat of a map. The fill counts beats
itself. ``sr_tlast`` on another beat, or missing on the 64th, sets SR_FORMAT.
An ``sr_tuser`` inside a line sets SR_FORMAT, abandons the partial line and
starts the new map on a fresh line.

A beat is transferred on a rising edge where ``sr_tvalid`` and ``sr_tready``
are both high. ``sr_tready`` is low during a core reset. After a core reset,
beats are accepted and dropped until the next beat with ``sr_tuser`` high.
Those beats are not checked for format errors. Beats of an older map that is
dropped under the map pairing rules are counted and checked as usual. Beats
that are dropped are taken at up to one a cycle, without waiting for the ring.

Output word
-----------

One word leaves for every long-range cell that was taken, in arrival order.

==========  ==============================================================
Bits        Field
==========  ==============================================================
15:0        Fused power of the cell under test (CUT), unsigned.
30:16       Threshold margin, CUT minus threshold, signed, saturated to
            the range -16384 to 16383.
31          Detect: 1 when the CUT is greater than the threshold.
==========  ==============================================================

``out_tlast`` is high on the word of Doppler cell 255 and ``out_tuser`` on the
word of the last cell of a map, both from the block's own count.

``out_tdata``, ``out_tlast`` and ``out_tuser`` are registers that move with
the pipeline. Each pipeline step (a long-range cell taken, or a cycle of a
flush, see latency) moves one slot into them, and they change only at the
third rising edge after a step. A step made by a cell sampled at edge ``s``
shows at edge ``s + 3``. A slot either holds a word, with ``out_tvalid`` high,
or is empty, with ``out_tvalid`` low. Empty slots come out after a core reset
and after a completed flush, until the next map's first word, and between two
maps when a map starts within the previous map's flush. They also come out
among a map's words when that map paused during the previous map's flush (see
latency). While ``out_tvalid`` is low the three outputs behave as follows:

* Between slots they hold their values, so after a map's last word they keep
  that word, ``out_tuser`` included, until the next slot.
* ``out_tuser`` is low in an empty slot.
* Among the empty slots before a map's first word, ``out_tlast`` is high in
  those 1, 257, 513 and 769 slots before it (the last cells of the four lines
  that the window looks ahead), and low in the others. For a map that paused
  during the previous map's flush, ``out_tlast`` in these slots is not
  specified.
* ``out_tlast`` is low in an empty slot among a map's words.
* ``out_tdata`` of an empty slot is computed by the CFAR like a word's, from
  cells that the line delay and the pipeline still hold from earlier lines. It
  depends on that history and changes from slot to slot, so it is specified
  only after a core reset (below).
* A core reset clears ``out_tlast`` and ``out_tuser``. ``out_tdata`` keeps its
  value through the reset, and after power-up it is unknown until the first
  slot.

After a core reset, the first eight slots carry the results that were in the
CFAR pipeline when the reset began. From the ninth slot up to the next map's
first word, the CFAR works on what the line delay held before the reset. The
CUT and the Doppler references are the same cells in every one of these
slots, so bits 15:0 keep one value. Every range reference is a cell that the
line delay held, except the one at line ``c + 4``, which can be the fused
power of a cell that never reached the line delay (one of the last twelve
cells taken before the reset, or a cell of the new map). At most one of the
``N`` references is therefore not a held cell. The rank and scale are those
of the last map whose CUTs reached the CFAR before the reset.

For example, take a map of eight lines of fused power ``V``, and after its
flush a map of ``V`` that a core reset cuts in its fourth line, in which only
the last twelve cells before the reset differ. Every cell in the line delay
then has fused power ``V``. If both maps have a rank ``k`` between 2 and
``N - 1``, ``x_k = V`` in every slot from the ninth to the first word,
whatever the remaining reference is, so each of these slots carries the word
of a CUT ``V`` with threshold ``(V * CFAR_SCALE + 128) >> 8``.

A map shorter than five lines is a format error. Its words are delivered at
the constant latency, but their ``out_tdata`` values are not specified, and
when another map starts within its flush some of its words may be lost. A
short map that ends within the previous map's flush may lose all its words,
and the previous map's words still leave at the constant latency.

Latency
-------

A long-range cell sampled on rising edge ``n`` (``lr_tvalid`` high) has its
output word on ``out_tdata`` with ``out_tvalid`` high at rising edge
``n + 1046``. This holds for every cell of a map sent without a pause, its last
four lines included, whether or not another map follows. After a map's last
cell a flush keeps the pipeline moving one step a cycle for 1,043 steps, which
covers the four lines that the range window looks ahead and the pipeline
behind them. The last of them moves the map's last word out, and the outputs
then hold it, with no empty slot after it. The latency is measured at the
sampling edges, so a cell sampled at edge 0 is sampled downstream at edge
1,046.

A pause inside a map stops the pipeline, so every word still inside it when
the pause begins leaves one cycle later for each paused cycle. Those are the
words of the 1,043 cells taken before the pause. The words of the two cells
before those are already in the last stages of the output path, which run on
their own, and leave at the constant latency. Cells taken after the pause
leave at the constant latency.

A map that starts during the previous map's flush can pause while that flush
runs. The pause then does not stop the pipeline, because the flush keeps it
moving. Each paused cycle enters the pipeline as an empty slot, which delays
the words of the new map's last 1,024 cells before it by one cycle and no
other word. Paused cycles after the flush has ended stop the pipeline as
above. For example, take a map that starts right after a five-line map and
pauses for two cycles after its cell 1,030 (taken in flush cycle 1,031). The
words of its cells 0 to 6 leave at ``n + 1046``, then come two empty slots,
and the words of cells 7 to 1,030 leave two cycles late.

A core reset at start-up counts like any other, so the first map after it is
dropped.

Fusion
------

All arithmetic below is exact integer arithmetic. Shifts of signed values are
arithmetic (floor). The configuration values are those in force for the map
(see configuration).

Positions
~~~~~~~~~

For long-range line ``r`` (0 at the map's first line) and Doppler cell ``d``:

* range position ``p = (RANGE_START + r * RANGE_STEP) mod 2**17``, an unsigned
  number with 4 fraction bits (it wraps only in maps longer than 1,024 lines),
* ``t = p >> 4`` and phase ``f = p & 15``,
* Doppler position ``q = (DOPPLER_START + d * DOPPLER_STEP) mod 2048``, with 4
  fraction bits, so it wraps at 128 short-range cells,
* ``j = q >> 4`` and weight ``w = q & 15``.

The range taps are short-range lines ``t - 1``, ``t``, ``t + 1`` and
``t + 2`` of the paired short-range map, and the Doppler taps are cells ``j``
and ``(j + 1) mod 128``.

Short-range term
~~~~~~~~~~~~~~~~

A line uses the short-range term when all four range taps lie inside the
short-range map (``t >= 1`` and ``t + 2 < SR_LINES``) and the line is not
late. A long-range map whose short-range partner has not arrived (after a
core reset, for example) has all such lines late. Otherwise the line is fused without it (``s = 0`` and no short-range
product below). A line whose taps lie outside is not late.

With ``s(i, c)`` the short-range power of line ``i``, cell ``c``, and the
coefficient ``h(f, k)`` (signed 16-bit, 14 fraction bits):

* ``a(c) = sum over k = 0..3 of h(f, k) * s(t - 1 + k, c)``, for ``c = j``
  and ``c = (j + 1) mod 128``,
* ``y = a(j) * (16 - w) + a(j + 1) * w``,
* ``s_res = clamp((y + 2**17) >> 18, 0, 65535)``.

Combiner
~~~~~~~~

Gain word ``G = GAIN[r mod 512]`` holds the long-range gain ``g_lr`` in bits
15:0 and the short-range gain ``g_sr`` in bits 31:16, both unsigned. With the
long-range cell ``x`` and ``sh = GAIN_SHIFT``:

* ``acc = x * g_lr + s_res * g_sr`` (without the short-range term, ``x * g_lr``),
* ``fused = min((acc + rnd) >> sh, 65535)``, with ``rnd = 2**(sh - 1)`` for
  ``sh > 0`` and 0 for ``sh = 0``.

Clip guard
~~~~~~~~~~

This section applies to the clip guard revision only. The map DMA writes
65535 where a short-range power clipped, and such a sample would make the
interpolated term wrong. A cell of a line that uses the short-range term is
therefore fused without it (``acc = x * g_lr``) when any of its eight samples
``s(t - 1 + k, c)``, for ``k = 0..3`` and ``c = j`` and ``(j + 1) mod 128``,
equals 65535. Each sample counts whatever its coefficient and Doppler weight,
so a sample multiplied by 0 still drops the term. A value of 65534 is not
clipped, and the long-range cell ``x`` plays no part. A line that does not use
the short-range term (a tap outside the map, or a late line) is fused as
before and never counts as clipped.

Every map taken by the block has its own clip flag, which is set by any of its
cells that is fused without the term by this rule. Maps of five lines or more
overlap at most two at a time, because such a map (1,280 cycles or more) is
longer than the latency, and a shorter map (a format error) can make a third.
A map that loses its words never sets CLIP (a short map that ends within the
previous map's flush can lose them). When a map's last word leaves (``out_tvalid`` and ``out_tuser``
high), its flag is copied into CLIP, which then holds until the next map's
last word leaves. Software reads CLIP after each map's last word, before the
next map's last word, and no clear can race an event. A cell held by a pause
counts once.

CFAR
~~~~

The cell under test is fused cell ``(c, d)`` of a map of ``n`` lines. Its
references are:

* range references: lines ``c - 4``, ``c - 3``, ``c - 2``, ``c + 2``,
  ``c + 3``, ``c + 4`` at cell ``d`` (one guard line each side),
* Doppler references: cells ``(d - m) mod 256`` and ``(d + m) mod 256`` of
  line ``c``, for ``m = 2`` to ``D + 1`` (one guard cell each side), where
  ``D`` is the ``DOPPLER_REFS`` parameter of the block (3 to 8).

A range reference at line ``x = c + o`` outside the map (``x < 0`` or
``x >= n``) is replaced by its mirror, line ``c - o``. Where the mirror is
outside too, it is replaced by the range reference line that lies inside the
map and nearest to ``x`` (the lowest such line for ``x < 0``, the highest for
``x >= n``), and where no range reference lies inside the map, by the CUT.
The guard lines are never used, because in a map of five lines they share a
memory word with the stream that carries the CUT (see the plan).

The ``N = 6 + 2D`` reference values are sorted in ascending order. With
``k = clamp(CFAR_RANK, 1, N)`` and the k-th smallest value ``x_k``:

* ``thr = (x_k * CFAR_SCALE + 128) >> 8`` (the scale has 8 fraction bits),
* ``margin = clamp(CUT - thr, -16384, 16383)``,
* ``detect = CUT > thr``.

Map pairing
-----------

Each long-range map is fused with the short-range map of the same number
(``lr_tid`` equal to ``sr_tid``, modulo 16). The fill takes the short-range
maps into a ring of 16 lines in the order they arrive, and the ring continues
across maps, so the next map's first lines can be filled while the current
long-range map finishes. Short-range lines at or past SR_LINES of their map
are accepted and dropped once their long-range partner has started, since
SR_LINES is sampled then. Before that the ring rule holds them back.

With ``N`` the number of the long-range map in progress (or, between maps,
the number after the last one):

* beats of a short-range map numbered before ``N`` are accepted and dropped,
* beats of map ``N`` and of map ``N + 1`` are filled as the ring allows,
* beats of a later map wait in the fill's queue, which takes up to four of
  them, and ``sr_tready`` then stays low.

For example, with long-range map 10 in progress and short-range map 11
filled, the first four beats of map 12 are taken, and ``sr_tready`` then stays
low at least until map 10 has ended.

Before the first long-range map after a core reset, the first short-range map
that starts is filled and taken as the partner of whatever long-range map
comes first. Until a long-range map starts, that first map's number stands
for ``N`` in the rules above. If the long-range map's number differs, the
rules above apply once it starts: an older short-range map is dropped, and if
the partner has not arrived its lines are late. Numbers are compared modulo
16, with differences of 8 to 15 counting as before.

The fill judges a beat as the beat leaves its queue, and it takes up a new
``N`` a few cycles after the long-range cell that changes it (the first or
last cell of a map). A beat that reaches the fill up to 8 cycles after the
long-range cell that changes ``N``, or later while that map pauses, may
therefore be handled under either number, and so may an earlier beat that
waits in the queue until then.

Late data
~~~~~~~~~

At the first cell of each long-range line whose four taps lie inside the
short-range map, the block checks that all four have been filled completely.
A line with any tap outside is never late. If a tap has not been filled,
the line is late: it is fused without the short-range term, the LATE status
bit is set and ``reg_irq`` rises. A tap line whose last beat was taken fewer
than 64 cycles before the line's first cell may still count as not filled.
When the range position wraps (maps longer than 1,024 lines), the taps move
back, and a tap line whose ring slot the fill has begun to load with a newer
line counts as not filled. A late line reads no taps. A long-range cell is
never delayed for short-range data.

The fill writes a short-range line into the ring only when no long-range line
of the current or next map can still need the line it replaces. Because the
next map's RANGE_START is sampled only at its first cell, every line of the
next short-range map from its line 0 is protected until that map starts.
From the first cell of the line before a wrap of the range position, the
tap lines of the line after the wrap are protected too. In steady
state this keeps the ring 16 lines ahead of the lowest tap. At the nominal
DOPPLER_STEP of 0.5, the fill has the tile banks' write port in three cycles
of four. The specification supports RANGE_STEP up to 2.0 with DOPPLER_STEP up
to 0.5, and RANGE_STEP up to 1.0 with DOPPLER_STEP up to 1.0, with the DMA
sending at full rate. The short-range map's first four lines (256 beats) must
be offered at least 450 cycles before its long-range map starts, or at least
600 cycles when the long-range map before it runs at a DOPPLER_STEP above 0.5.
Behind a map at DOPPLER_STEP 1.0 the straddle reads take half of the tile
banks' write port, so the 256 beats need more than 512 cycles. Outside that
range some lines can be late.

Configuration
-------------

Registers are read and written through the register port. The per-map
registers (RANGE_START, RANGE_STEP, DOPPLER_START, DOPPLER_STEP, SR_LINES,
CFAR_RANK, CFAR_SCALE, GAIN_SHIFT) are sampled at the first cell of each map
and apply to that whole map, including its flush, whatever is written during
it. Coefficients and gain words are read once a line, so software should
write them between maps. A write during a map takes effect at a line
boundary, and which line is not specified.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake in ``clk_reg``:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them all until ``reg_ack`` rises.
2. The block performs the access in ``clk_core`` and raises ``reg_ack``. For
   a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``, and the block then drops ``reg_ack``.

``reg_ack`` rises about 4 ``clk_reg`` cycles plus 4 ``clk_core`` cycles after
``reg_req``.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Reads of unlisted addresses return 0, and
writes to them are ignored.

========  ==============  ======  ============  ===============================================
Address   Name            Access  Reset         Description
========  ==============  ======  ============  ===============================================
0x0000    ID              RO      see above     Block identity, by revision.
0x0004    STATUS          RW1C    0             Bit 0 LATE, 1 PAUSE, 2 LR_FORMAT, 3 SR_FORMAT.
                                                Bit 4 CLIP, read-only, in the clip guard revision
                                                (0 in the base).
0x0008    PARAMS          RO      D             Bits 3:0 DOPPLER_REFS.
0x0010    RANGE_START     RW      0x0010        Bits 15:0, 4 fraction bits (1.0).
0x0014    RANGE_STEP      RW      0x10          Bits 5:0, 4 fraction bits (1.0).
0x0018    DOPPLER_START   RW      0x000         Bits 10:0, 4 fraction bits.
0x001C    DOPPLER_STEP    RW      0x08          Bits 4:0, 4 fraction bits (0.5).
0x0020    SR_LINES        RW      512           Bits 10:0, lines in a short-range map.
0x0024    CFAR_RANK       RW      3N/4          Bits 4:0, rank k (1 is the smallest).
0x0028    CFAR_SCALE      RW      0x300         Bits 11:0, 8 fraction bits (3.0).
0x002C    GAIN_SHIFT      RW      16            Bits 4:0.
0x0100    COEF[0..31]     RW      linear        Word i holds coefficient 2i in bits 15:0 and
                                                2i + 1 in bits 31:16.
0x1000    GAIN[0..511]    RW      none          Gain word of range bin r at 0x1000 + 4r.
========  ==============  ======  ============  ===============================================

Coefficient ``h(f, k)`` has index ``4f + k``. The reset values interpolate
linearly between taps 1 and 2: ``h(f, 1) = (16 - f) * 1024``,
``h(f, 2) = f * 1024`` and the other two are 0. CFAR_RANK resets to
``(3 * N) / 4`` rounded down (13 for ``D = 6``). Unused register bits read 0.
The gain table is a memory with no reset, so software must write every word
that a map will use. STATUS bits 0 to 3 are set by the events above and
cleared by writing 1 to them. LATE, PAUSE and LR_FORMAT are set within three
``clk_core`` cycles of the edge that samples their event, and SR_FORMAT within
four of the edge that takes its beat, or later while the beat waits in the
fill's queue. A bit that is set by an event in the same
cycle as it is cleared stays set. CLIP is read-only: writing 1 to it has no effect,
and it changes only when a map's last word leaves or at a core reset.
``reg_irq`` follows LATE alone in both revisions, within three ``clk_reg``
edges.

CLIP after a map shorter than five lines (a format error) is not specified.
A core reset clears both flags and CLIP, so CLIP reads 0 after it until the
first map's last word leaves. A register reset leaves them as they are.

Resets
------

==============  ================  ==========================================================
Reset           Minimum length    Effect
==============  ================  ==========================================================
``rst_core_n``  16 ``clk_core``   Clears the datapath, fill, flush, status, configuration and
                cycles (200 ns)   the core side of the register port. The memories keep their
                                  contents except that no access is made. ``sr_tready`` and
                                  ``out_tvalid`` are low until it ends.
``rst_reg_n``   4 ``clk_reg``     Clears the register port's ``clk_reg`` side. ``reg_ack`` is
                cycles (200 ns)   low until it ends. The core side sees the request drop and
                                  returns to idle, and all else runs on.
==============  ================  ==========================================================

A minimum length is a duration, from the falling to the rising edge of the
port. ``sr_tready`` and ``out_tvalid`` stay low until the second rising edge
of ``clk_core`` after ``rst_core_n`` rises, and ``reg_ack`` until the second
rising edge of ``clk_reg`` after ``rst_reg_n`` rises. ``reg_irq`` passes
through a synchronizer of its own behind the reset synchronizer, so it stays
low until the fourth rising edge of ``clk_reg`` after ``rst_reg_n`` rises. A request that is high
when the register side leaves reset is taken as a new request.

The minimum lengths cover the synchronizers and let the other side of the
register handshake settle before the reset ends: a register reset lets the
core side see the request drop (three ``clk_core`` cycles), and a core reset
of 200 ns lets an acknowledge already on its way into ``clk_reg`` be taken or
dropped (three ``clk_reg`` edges) before the core can answer again. Both
resets may be asserted together or at any time.

Register access across a reset:

* During a core reset, a pending access waits. It is performed once the core
  leaves reset, and then acknowledged. If the core had performed it but the
  acknowledge had not yet reached ``clk_reg``, it is performed again. Every
  register access is idempotent, so the outcome equals one access (the written
  value, against the reset value for a register the reset cleared).
* A register reset drops the request towards the core, so an access in
  progress is abandoned. It is either performed with its own address and
  data or not at all, because those are held on the ``clk_reg`` side in
  registers that the reset does not clear. ``reg_ack``
  stays low, and the host must raise ``reg_req`` again after the reset.
* ``reg_ack`` never rises twice for one request and never shows a word other
  than the one read for that request. The read word is kept on the
  ``clk_reg`` side from the moment the acknowledge arrives there.
* After a core reset the core side takes no request for 15 ``clk_core``
  cycles, so that an acknowledge still on its way into ``clk_reg`` is settled
  before a repeated access can change the read word. A request raised as the
  reset ends is therefore acknowledged no earlier than 15 ``clk_core`` cycles
  plus one ``clk_reg`` cycle after ``rst_core_n`` rises.
* The first access after either reset ends is otherwise handled normally.

Contention
----------

============================================  ====================================================
Requests that meet                            Outcome
============================================  ====================================================
Straddle read and fill on a tile bank's       The straddle read wins. The fill waits and
write port                                    ``sr_tready`` falls while its beat is held.
Gain-table host access and the line's gain    The line read wins. The host access is made in the
read                                          next cycle without that read, so it waits at most
                                              one cycle.
Register access and a core or register reset  As listed under resets.
A new map during the previous map's flush     The flush continues at the old map's cell rate and
                                              its words leave at the constant latency. The new
                                              map's cells enter behind it, and its words leave at
                                              the constant latency unless it pauses (see latency).
Host write to a status bit and its event      The event wins: the bit stays set.
Host write to a per-map register during a     The map in progress keeps its sampled value; the
map                                           next map takes the new one.
============================================  ====================================================

Scan
----

In ``scan_mode`` each reset comes straight from its port through a mux, so a
shift never resets a domain. While ``scan_en`` is high the memories' chip
selects are held inactive. Chains 0 to 6 hold the ``clk_core`` registers,
chain 7 the ``clk_reg`` registers.
