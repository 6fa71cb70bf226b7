Integration notes for the range-Doppler map fuser
=================================================

The fuser (``rmf``) is handed to the chip as one flat partition in sky130hd,
2,632.96 x 1,316.48 um with its origin at the south-west corner, and it holds
nine SRAM macros. It takes the long-range map from the FFT engine on the west
edge and the short-range map from the map DMA on the same edge, delivers one
tested cell per ``clk_core`` cycle on the east edge, and is configured through
the register port on the south edge. The block uses met1 to met4 and leaves
met5 to the chip's power mesh. What is seen at the ports and registers is
specified in *Interface of the range-Doppler map fuser*, and how the block is
built is in *Plan of the range-Doppler map fuser*. Run 36 laid both
revisions out and signed them off; see the last section.

Revisions
---------

The block is delivered in two revisions with the same pins, outline, macros,
power grid and clock tree. The clip guard revision is a database ECO on the
base's routed layout, so everything below about pins, power and clocks holds
for both.

==============  ==========  =================================  ====================  =========================
Revision        ID          Difference                         Built by              Sign-off configuration
==============  ==========  =================================  ====================  =========================
Base            0x524D4601  The shipping revision. STATUS      ``make gds``          ``signoff/rmf.toml``
                            bit 4 reads 0.
Clip guard      0x524D4602  Drops a cell's short-range term    ``make eco``, on the  ``signoff/rmf_eco.toml``
                            when one of its eight samples is   base's final
                            clipped, and sets STATUS bit 4     database
                            (CLIP) for each such map.
==============  ==========  =================================  ====================  =========================

Software tells the two apart by reading ID (address 0x0000), whose low byte is
the revision: 0x01 for the base and 0x02 for the clip guard. The base
revision ships. The clip guard revision is held back until the OEM approves
the saturation policy, and both are delivered.

Views
-----

Each revision has its own view set. ``make views VARIANT=base`` writes the
base's views into ``build/flow/views/base``, and ``make views VARIANT=eco``
writes the clip guard's into ``build/flow/views/eco``, both from the
revision's final database:

=================================  ===========================================================
File                               Contents
=================================  ===========================================================
``rmf.gds``                        Layout, with the SRAM and cell GDS merged.
``rmf.lef``                        Abstract with every port and obstructions on met1 to met4.
                                   Signal pins are on met2 and met3, supply pins on met4.
``rmf.v``                          Final netlist without supplies.
``rmf_pg.v``                       Final netlist with ``VPWR`` and ``VGND``.
``rmf_ss_100C_1v60.lib``           Timing model at ss, 100 C, 1.60 V.
``rmf_tt_025C_1v80.lib``           Timing model at tt, 25 C, 1.80 V.
``rmf_ff_n40C_1v95.lib``           Timing model at ff, -40 C, 1.95 V.
``rmf_ss_100C_1v60.spef``          Parasitics at ss, with the kit's maximum extraction rules.
``rmf_tt_025C_1v80.spef``          Parasitics at tt, with the nominal rules.
``rmf_ff_n40C_1v95.spef``          Parasitics at ff, with the minimum rules.
``rmf_func.sdc``                   Functional constraints, standalone, with the port budgets
                                   placed on the built clock tree at every corner.
``rmf_shift.sdc``                  Scan constraints at the 25 MHz shift clock, written the
                                   same way.
``rmf_pins.csv``                   Every port with its edge, centre, layer, clock and
                                   functional budget, and the supply pins with their layer.
``rmf_scan_chains.csv``            Each chain with its clock, ports and length.
``rmf_scan_order.csv``             Each chain's flops in shift order, with their cells.
=================================  ===========================================================

Each timing model is written from the functional constraints in a session with
only its own corner loaded, and each SPEF is extracted from the final layout
with the kit's OpenRCX rules. The SRAMs have only a typical timing view, which
the flow uses at every corner, so every path through a macro in the timing
models is an estimate.

Both view sets were built from run 36's final databases (``make views
VARIANT=eco`` takes the final database of ``make eco``, which needs the
base's final database first). The LEF, Liberty, SDC and CSV files of both
sets are committed in ``views/base`` and ``views/eco``, and each revision's
sign-off compares them with a fresh build. The two abstracts and pin tables
are the same; the timing models and scan tables differ. The shift SDCs
carry the 10.0 ns budgets of ``scan_en`` and ``scan_mode``.

Pins
----

The pins are placed at the floorplan by ``flow/pins.tcl``, which with the
floorplan scripts has not changed since commit cd64086. The positions below
are pin centres, read from the placed database of run 16 (``3_place.odb``, a
clean checkout of commit 38669a6). ``rmf_pins.csv`` lists every bit. The bits
of a bus run in ascending order from south to north on the west and east
edges, and from west to east on the south edge. The north edge has no pins.

The budgets are those of the two SDCs, in ns. A maximum input delay is the
time outside the block from the clock edge to the pin, and a maximum output
delay the time the chip needs after the pin. Every minimum delay is 0 ns. The
clock edge that a budget counts from is ``clk_core`` or ``clk_reg`` at the
block's port registers (their mean arrival), not at the clock port (see
clocks). The SDCs drive every input with ``sky130_fd_sc_hd__buf_4`` and load
every output with 10 fF. In shift every port gets 10.0 ns, a quarter of the
40 ns period.

West edge
~~~~~~~~~

Pins on met3 at x = 0, each 1.0 x 0.30 um. The long-range bits are 6.80 um
apart and the short-range bits 3.40 um.

==================  ===  ==================  ==========  ============  =====
Port                Dir  y (um)              Clock       Func          Shift
==================  ===  ==================  ==========  ============  =====
``lr_tvalid``       in   491.30              clk_core    5.0           10.0
``lr_tdata[15:0]``  in   498.10 to 600.10    clk_core    5.0           10.0
``lr_tlast``        in   606.90              clk_core    5.0           10.0
``lr_tuser``        in   613.70              clk_core    5.0           10.0
``lr_tid[3:0]``     in   620.50 to 640.90    clk_core    5.0           10.0
``rst_core_n``      in   654.50              clk_core    see resets
``clk_core``        in   661.98              clock
``sr_tvalid``       in   684.42              clk_core    6.2           10.0
``sr_tready``       out  687.82              clk_core    6.2           10.0
``sr_tdata[31:0]``  in   691.22 to 796.62    clk_core    6.2           10.0
``sr_tlast``        in   800.02              clk_core    6.2           10.0
``sr_tuser``        in   803.42              clk_core    6.2           10.0
``sr_tid[3:0]``     in   806.82 to 817.02    clk_core    6.2           10.0
==================  ===  ==================  ==========  ============  =====

East edge
~~~~~~~~~

Pins on met3 at x = 2,632.96, each 1.0 x 0.30 um, 7.48 um apart.

===================  ===  ==================  ==========  =====  =====
Port                 Dir  y (um)              Clock       Func   Shift
===================  ===  ==================  ==========  =====  =====
``out_tvalid``       out  531.42              clk_core    5.6    10.0
``out_tdata[31:0]``  out  538.90 to 770.78    clk_core    5.6    10.0
``out_tlast``        out  778.26              clk_core    5.6    10.0
``out_tuser``        out  785.74              clk_core    5.6    10.0
===================  ===  ==================  ==========  =====  =====

South edge
~~~~~~~~~~

Pins on met2 at y = 0, each 0.28 x 1.0 um, 1.38 um apart. They are grouped
at the mouths of the channels under the south macro row (west halo SW,
channels S1 to S4, east halo SE), because only those reach the band.

=====================  ===  =====  ==================  ==========  ============  =====
Port                   Dir  Mouth  x (um)              Clock       Func          Shift
=====================  ===  =====  ==================  ==========  ============  =====
``scan_in[6:0]``       in   SW     20.47 to 28.75      clk_core    3.125         10.0
``scan_in[7]``         in   SW     30.13               clk_reg     12.5          10.0
``scan_en``            in   SW     31.51               both        held at 0     10.0
``scan_mode``          in   SW     32.89               both        held at 0     10.0
``rst_reg_n``          in   S1     522.79              clk_reg     see resets
``clk_reg``            in   S1     524.17              clock
``reg_req``            in   S1     525.55              clk_reg     20.0          10.0
``reg_we``             in   S1     526.93              clk_reg     20.0          10.0
``reg_ack``            out  S1     528.31              clk_reg     20.0          10.0
``reg_irq``            out  S1     529.69              clk_reg     20.0          10.0
``reg_addr[14:0]``     in   S1     531.07 to 550.39    clk_reg     20.0          10.0
``reg_addr[15]``       in   S2     1,042.59            clk_reg     20.0          10.0
``reg_wdata[19:0]``    in   S2     1,043.97 to         clk_reg     20.0          10.0
                                   1,070.19
``reg_wdata[31:20]``   in   S3     1,562.39 to         clk_reg     20.0          10.0
                                   1,577.57
``reg_rdata[8:0]``     out  S3     1,578.95 to         clk_reg     20.0          10.0
                                   1,589.99
``reg_rdata[29:9]``    out  S4     2,082.19 to         clk_reg     20.0          10.0
                                   2,109.79
``reg_rdata[31:30]``   out  SE     2,599.69 to         clk_reg     20.0          10.0
                                   2,601.07
``scan_out[6:0]``      out  SE     2,602.45 to         clk_core    3.125         10.0
                                   2,610.73
``scan_out[7]``        out  SE     2,612.11            clk_reg     12.5          10.0
=====================  ===  =====  ==================  ==========  ============  =====

The functional budgets of the scan ports are a quarter of their clock's
period, since those paths only matter in the scan mode. Func holds
``scan_en`` and ``scan_mode`` at 0. The shift mode holds neither, and times
each of them against both clocks with the 10.0 ns budget (see modes and
scan).

Clocks
------

==============  ==========  ============  ==========  ===================================
Port            Func        Shift         Edge        Drives
==============  ==========  ============  ==========  ===================================
``clk_core``    12.5 ns     40.0 ns       west        Every stream port, the datapath and
                (80 MHz)    (25 MHz)                  the 18 SRAM clock pins.
``clk_reg``     50.0 ns     40.0 ns       south       The register port's ``clk_reg``
                (20 MHz)    (25 MHz)                  side and its synchronizers.
==============  ==========  ============  ==========  ===================================

The uncertainty is 0.4 ns for setup and 0.05 ns for hold on both clocks in
both modes, with 5% OCV (10% on the SRAMs, which have only a typical view).
The two clocks are asynchronous. Every crossing between them is a two-flop
synchronizer or a word held by the four-phase handshake, and the SDCs bound
each such path to one ``clk_core`` period (12.5 ns in func, 40 ns in shift)
without clock latency and check no hold between the clocks. The chip must
treat the two clocks as asynchronous too.

The ``clk_core`` tree is built inside the block and starts at a clock buffer
beside the clock port. Its mean insertion delay over the registers, which
every port budget counts from, on run 36's routed base (sign-off parasitics,
mean of early and late arrivals with the 5% derate), is:

==============  ============  ============
Corner          ``clk_core``  ``clk_reg``
==============  ============  ============
ss_100C_1v60    4.17 ns       2.67 ns
tt_025C_1v80    2.33 ns       1.53 ns
ff_n40C_1v95    1.51 ns       1.02 ns
==============  ============  ============

The standalone SDCs of the views state the same figures. The clip guard
revision keeps the tree's cells and places and hangs its new flops on
existing leaves; its sign-off (run 36) puts the mean within 21 ps (4.194 ns against 4.173 ns)
of the base's at ss. After each sign-off run, ``make clock-latency`` reports
the insertion delay of the base that was just built.

Because every port budget counts from the clock at the port registers, a chip
that times the block against its clock port must add the insertion delay. The
FFT engine shares ``clk_core`` and abuts the block, and its long-range output
has 5.0 ns of the period. Its launching registers must therefore see
``clk_core`` at the same time as the block's port registers at every corner.
If they see it later, the difference comes off the 5.0 ns, and if they see
it earlier, it comes off the hold margin, since the minimum input delay is 0.
Sign-off holds the block's 111 functional ``clk_core`` port registers within
0.5 ns of the mean arrival over all the clock's registers (0.247 ns at ss in
run 36).

Every path from the ``clk_core`` pin to a register passes eight cells: the
root, a repeater, the centre, a half and a spine driver, a tap, a gate clone
or matched buffer, and a leaf (the plan's Clocks section). ``make
clock-latency`` splits the late arrival of every ``clk_core`` register by
segment; on run 36's final database, in ns:

=============================  ======================  ======================  ======================
Segment                        ss (min, mean, max)     tt (min, mean, max)     ff (min, mean, max)
=============================  ======================  ======================  ======================
Trunk from the west pin        3.494, 3.705, 4.540     1.968, 2.093, 2.574     1.273, 1.360, 1.674
Clock gate                     0.000, 0.388, 0.626     0.000, 0.194, 0.317     0.000, 0.122, 0.198
Buffers below the gate         0.000, 0.287, 0.455     0.000, 0.156, 0.241     0.000, 0.102, 0.150
Leaf wire                      0.000, 0.002, 0.011     0.000, 0.001, 0.008     0.000, 0.001, 0.007
Register clock pin             4.067, 4.382, 4.842     2.278, 2.444, 2.693     1.478, 1.586, 1.742
=============================  ======================  ======================  ======================

Of the 5,859 ``clk_core`` registers, 5,032 sit behind a clock gate (mean
4.398 ns at ss) and 827 are ungated (4.284 ns). The 18 SRAM clock pins see
3.965 to 4.379 ns at ss. No register clock pin sees more than 114.8 ps of
slew at tt, and no pin of the tree more than 0.75 ns at ss. The plan asks
for a mean of 4.0 ns at ss on these late arrivals, and the tree misses it
by 0.38 ns: the trunk takes about 3.2 ns to the taps, most of it on the
centre and half drivers' nets of about 1,300 and 1,000 um. The window of
0.877 ns meets the plan's 1.0 ns.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain, so the logic leaves reset on the
second rising edge of its clock after the port rises. The minimum lengths are
the specification's (*Interface of the range-Doppler map fuser*, section
Resets), measured from the falling to the rising edge of the port. Either
reset may be asserted alone, both may be asserted together, and either may
come at any time.

==============  ========================  ===============================================
Reset           Minimum length            Asserted alone, it
==============  ========================  ===============================================
``rst_core_n``  16 ``clk_core`` cycles    clears the datapath, fill, flush, status,
                (200 ns)                  configuration and the core side of the register
                                          port. The memories keep their contents. A
                                          pending register access waits and is performed
                                          after the reset.
``rst_reg_n``   4 ``clk_reg`` cycles      clears the ``clk_reg`` side of the register
                (200 ns)                  port. An access in progress is abandoned, and
                                          the core side returns to idle while the rest of
                                          the block runs on.
==============  ========================  ===============================================

During a core reset and up to the second ``clk_core`` edge after it ends,
``sr_tready`` and ``out_tvalid`` are low. The block then drops long-range
cells up to and including the next one with ``lr_tuser`` high, and short-range
beats until the next one with ``sr_tuser`` high. The first map that ends after
a core reset, at start-up too, therefore gives no output after the reset. The
core side then takes no register request for 15 ``clk_core`` cycles, so a
request raised as the reset ends is acknowledged no earlier than 15
``clk_core`` cycles plus one ``clk_reg`` cycle after ``rst_core_n`` rises.

After a register reset, ``reg_ack`` stays low until the second ``clk_reg``
edge and ``reg_irq`` until the fourth. The host must raise ``reg_req`` again
for an access that the reset cut off.

The SDCs start each reset at its port with 0 ns and bound the path to the
synchronizers to 12.5 ns in func and 40 ns in shift, with no hold check.

Modes and scan
--------------

=======  ===========  =============  ===========================================
Mode     ``scan_en``  ``scan_mode``  Clocks
=======  ===========  =============  ===========================================
func     0            0              ``clk_core`` 80 MHz, ``clk_reg`` 20 MHz
shift    free         free           both at 25 MHz
=======  ===========  =============  ===========================================

Every register is a scan flop. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and no chain crosses a clock domain. The lengths below are
those of run 36's base. The clip guard ECO adds each of its 12 new flops to
a ``clk_core`` chain, away from a chain's end and next to a flop on its own
clock leaf where it can (838/838/839/839/840/839/838 and 87 in run 36), so those chains are
longer in that revision, and ``make scan-shift`` shifted through all eight
on run 36's ECO database. ``rmf_scan_chains.csv`` and ``rmf_scan_order.csv`` give each
revision's own chains.

=======  ==========  =====
Chain    Clock       Flops
=======  ==========  =====
0        clk_core    837
1        clk_core    837
2        clk_core    837
3        clk_core    837
4        clk_core    837
5        clk_core    837
6        clk_core    837
7        clk_reg     87
=======  ==========  =====

In ``scan_mode`` each reset synchronizer is bypassed by a mux, so the domain
takes its reset straight from the port and shifting through the synchronizer
flops never resets it. The tester must therefore hold ``rst_core_n`` and
``rst_reg_n`` high while it shifts. While ``scan_en`` is high the clock gates
are forced on through their test enable, and the chip selects of all nine
SRAMs are held inactive, so a shift never reads or writes a macro. In run 36
``make scan-shift`` shifted through all eight chains on the final database
(3,668 cycles at 40 ns).

The tester shifts with ``scan_en`` high and captures with it low, and keeps
``scan_mode`` high for the whole test. The shift mode of sign-off holds
neither pin, so it times the shift cycles, a capture at 25 MHz and every edge
of both pins. Each pin has the 10.0 ns input budget against each clock,
counted from the clock at the block's registers like every other budget, and
a minimum of 0 ns, so it must not change before that edge. The paths checked
are these:

=============  ================================================  ======================
Pin            Endpoints                                         Checks
=============  ================================================  ======================
``scan_en``    Scan enable of every scan flop                    setup and hold
``scan_en``    Test enable of every clock gate                   setup and hold at the
                                                                 gate's clock
``scan_en``    Chip selects of the nine SRAMs                    setup and hold at the
                                                                 macro's clock
``scan_mode``  Reset and set pins of both domains, through the   recovery and removal
               bypass mux in each reset synchronizer
``scan_mode``  Enables of the configuration registers' clock     setup and hold at the
               gates, which open during reset                    gate's clock
=============  ================================================  ======================

A ``scan_mode`` edge moves a domain's reset only while the port and the
synchronizer's output differ, for example up to the second clock edge after
the port rises, or after a zero has been shifted into the synchronizer. A
rise of ``scan_mode`` then releases the reset from the port, and the
recovery and removal checks above cover that release. A fall asserts the
reset. While the port and the synchronizer agree, the reset does not move at
all, because the kit's ``mux2`` cells, which the layout uses for both muxes,
have no path to the other level when both data inputs are at the same level.
Static timing cannot show this last point, and it holds only for those
cells.

Func holds both pins at 0, so the chip must keep them low outside test.

Power
-----

The block's own grid stops at met4, and its supply pins (``VPWR`` and
``VGND``) are the met4 straps. In run 16's placed database each net has 124
pin shapes: a 1.6 um strap every 60 um over the logic (``VGND`` from x =
45.76 um, ``VPWR`` from x = 48.96 um), and a 3.2 um strap of each net in
every channel and edge halo. The straps and their pin shapes stop at the
macro halos, so no supply pin lies in front of an SRAM pin.

The chip's met5 mesh must run east to west over the block and drop onto
these straps with via4 wherever a stripe crosses a strap of its own net.
Sign-off's IR-drop analysis assumes this mesh: met5 stripes of each net every
180 um, ``VPWR`` and ``VGND`` interleaved 90 um apart, the first ``VPWR``
stripe 45 um above the die's south edge, and one feed point at each crossing.
``flow/power_sources.tcl`` writes those points into ``signoff/rmf_power.toml``.
A coarser mesh gives a larger drop inside the block.

=================================  =========================  ======
Figure                             Value                      Run
=================================  =========================  ======
Power, sustained workload, tt      129.6 mW (base),           36
                                   129.7 mW (clip guard)
Current per rail                   72.0 mA (129.6 mW /        36,
                                   1.8 V, derived)            derived
Static IR drop per rail            0.41% (7.46 mV) against    36
                                   the 2% (36 mV) budget,
                                   both revisions
=================================  =========================  ======

The block's drop adds to the chip mesh's, so the chip must leave the block
its share of the 2% budget. Run 36's 7.46 mV holds only for the assumed mesh.

For power and IR drop, the sign-off configuration adds the specification's
assumption of 6 mW to each of the nine macros. Run 36's power check put
83.3 mW of the base's 129.6 mW in the macros, with the 6 mW added to each
included. The SRAM model's own power on the same workload, read from run
25's per-instance report, is 3.10 to 3.12 mW for each 1 KB macro (3.07 mW of it
internal, 0.02 to 0.04 mW switching, 0.01 mW leakage) and 4.44 mW for the
2 KB gain table: 29.3 mW for the nine, against the 54 mW that the 6 mW
assumption gives. The model's internal power is the same for every 1 KB
macro, whatever its reads and writes, and the SRAM views are typical only,
so the 6 mW per macro stays the figure that power and IR drop are signed
off with.

Open items
----------

Both revisions reached SIGNOFF PASS in run 36, on the layouts that these
notes describe, with every goal met (clip guard: 139 cells added, 59
moved). The plan's 4.0 ns mean insertion delay at ss is missed (4.382 ns
as ``make clock-latency`` reads it), so the chip must allow for the
figures in the clocks section. ``signoff/pending`` lists that miss and the
one check that sign-off has no item for (the macros and power grid of the
clip guard revision, held by ``make eco-frozen``), and the README gives
the latest results and open items.
Every figure that crosses an SRAM pin rests on the typical-only SRAM model
and is an estimate.
