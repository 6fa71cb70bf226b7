Run 08: global route with a met1 reserve in the band
===================================================

Flow scripts of this commit, on the clock-tree database of run 04 (same
placement as runs 06 and 07).

Run 07's detailed route stopped with about 78,000 met1 shorts, because global
routing had been given only a 0.1 reserve on met1 and filled the band's met1
to the brim. A flat reserve of 0.3 or more does not fit either, and the reason
is in the layer directions: met5 belongs to the chip, so met1 and met3 are the
only horizontal layers, and the band is a corridor about 2,600 um long that
carries the whole data flow from the gather in the west to the CFAR in the
east. A cut through the band under the gain table crosses about 1,200
horizontal nets, against roughly 150 horizontal tracks per 50 um of height.
With 0.3 everywhere, the router pushed the overflow into the north strip, which
then served as a second east-west road above T and D0 (439 nets ran more than
150 um along it), and from there across D0 itself.

So the reserve is now placed where the cell pins are. met1 keeps 0.1
everywhere and a further 0.25 over the band and the north-east pocket, while
the halos and strips, which hold few pins, keep their met1 for routing. The
hook finds the band and pocket from the macro rows. Scratch sessions on the
clock-tree database, each with the channel report, gave:

=====================================  ========  ============================
met1 reserve (everywhere, band)        Overflow  Where
=====================================  ========  ============================
0.4 flat                               932       over D0, north strip
0.3 flat, met3 0.05                    607       over D0, north strip
0.15 and 0.3                           0         (no pin access, no timing)
0.1 and 0.25                           0         (no pin access, no timing)
=====================================  ========  ============================

In the flow, which runs pin access first and routes with timing, the same
settings left 81, 80, 67 and 10 overflows after 30 congestion iterations, all
but a few of them on the port 0 pins of T and D0. Those pins sit in gcells
that are mostly inside the macro (the north row's top faces lie 3.3 and 5.0 um
above a gcell edge), so global routing sees one or two vertical tracks there.
The overflow was still falling at iteration 30, and with 50 iterations it
reached zero after 31. The incremental routes of the repair steps then also
finish without overflow::

    met1 48.3%, met2 34.4%, met3 36.9%, met4 9.1% used, overflow 0

Channels, nets along each channel against its free met2 and met4 tracks::

    NW 22/57  N1 73/121  N2 75/121  N3 103/121  SW 26/57
    S1 68/121 S2 50/121  S3 86/121  S4 104/121  SE 40/56

==========================  ===========  ===========
Figure                      Run 06       Run 08
==========================  ===========  ===========
met1 reserve                0.1          0.1, band 0.25 more
Overflow                    0            0
met1 demand                 220,538      196,989
met3 demand                 101,281      124,234
Wire length                 4.37 m       4.46 m
Setup at ss after repair    +0.070 ns    +0.039 ns
Hold at ff after repair     +0.051 ns    +0.050 ns
Hold buffers at route       158          157
Antenna diodes at route     about 2,000  2,003
==========================  ===========  ===========

Slack is the repair step's own figure on global-route parasitics with the
flow's constraints. The detailed route from this database is run 09.
