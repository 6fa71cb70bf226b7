Run 06: global route without overflow
=====================================

Flow scripts of commit faff473 with the global-route hook of the next commit,
on the database of run 04 (placement and clock tree rebuilt with the same
scripts).

Run 05 overflowed over the gain table and the line-delay macros. The channel
report showed that the channels themselves had room (at most 104 of 121 free
met2 and met4 tracks), so the reserve that the layer adjustments kept on every
layer, 0.45 on met2 and 0.35 on met3, was taking the tracks that the nets
between the strips and the band need. With adjustments of 0.1, 0, 0 and 0 on
met1 to met4 the router reached zero overflow::

    met1 46%, met2 32%, met3 30%, met4 8% used, overflow 0

Nets along each channel against its free met2 and met4 tracks
(``reports/.../channels.rpt``)::

    NW 24/57  N1 73/121  N2 73/121  N3 103/121  SW 25/57
    S1 68/121 S2 51/121  S3 85/121  S4 104/121  SE 40/56

Repair at global route spent most of its 471 s on paths from ``scan_en`` to
the clk_reg chain, which the flow SDC leaves free and which fall under the
12.5 ns crossing bound through the 6,000-load enable tree. Sign-off's modes
never time them (func holds ``scan_en`` at 0, shift runs at 40 ns), so the
global-route hook sets a false path for them, with that reason, in the flow
alone. A second antenna round with a 30% ratio margin added about 2,900
diodes and made the design too congested to route again (GRT-0232), so the
remaining 10 antenna nets go to the repair after detailed routing.

==========================  ===========  ===========
Figure                      Run 05       Run 06
==========================  ===========  ===========
Overflow                    about 8,400  0
Setup at ss after repair    not judged   +0.070 ns
Hold at ff after repair     not judged   +0.051 ns
Hold buffers at route       not judged   158
==========================  ===========  ===========

Setup repair stopped short of its 0.2 ns margin on 6 endpoints (RSZ-0062).
The figures use global-route parasitics. Detailed routing started from this
database; its result, GDS and sign-off are not part of this record.
