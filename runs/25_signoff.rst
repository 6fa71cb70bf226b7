Run 25: make signoff from a clean checkout
===========================================

``make signoff`` on a fresh clone of commit 590632e with an empty build
folder, in one go from 06:47 to 10:50 for the base revision (8 threads, 12
for the routing stages; an ECO trial ran beside it from 07:30 on). The make
then began the clip guard revision with that commit's ECO script, which
runs 24 and 27 had already judged, and was stopped at its synthesis so that
the ECO trials of runs 27 and 28 could use the cores. The base is the
signed-off result of this run; the ECO revision of this run was not built.

.. image:: 23_routed.png

The picture is run 23's: run 25's final database is byte-identical to it
(``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the same checksums),
and so are its detailed routing database and its routed repair and
last-fix databases. Every stage of the flow repeated run 20's and runs
22 and 23's work exactly at the pinned thread counts.

Stage times
-----------

============================  ========  =====================================
Stage                         Minutes   Note
============================  ========  =====================================
synthesis to clock tree       12
global route                  20
detailed route                97        12 threads
routed repair (route_eco)     63        12 threads
last-fix stage (route_fix)    20        12 threads
fill, report, views           5
sign-off                      16        DRC 16 of them, beside the rest
project scripts               10        scan shift, floorplan check,
                                        four-state, DOPPLER_REFS 3/6/8,
                                        clock latency
============================  ========  =====================================

The base takes about four hours from a clean checkout; with the ECO
revision's two sizing rounds (about 80 minutes in runs 27 and 28) and its
sign-off, a whole clean run takes about five and a half.

Sign-off
--------

``signoff run signoff/rmf.toml --record``::

    SIGNOFF PASS rmf: 30 passed; not applicable: frozen, levels, faults, record

==========================  =================================================
Figure                      Run 25
==========================  =================================================
setup at ss                 +0.289 ns, gain table ``dout1[13]`` to
                            ``u_combiner.gain_capture[13]`` (an estimate:
                            the SRAM has a typical view only)
hold                        +0.030 ns at ff, +0.067 at tt, +0.254 at ss
port skew, clk_core at ss   0.449 ns, mean arrival 5.600 ns
clock-pin slew at tt        127 ps at worst, no pin over
IR drop                     0.41% (7.46 mV on VGND, 7.33 mV on VPWR)
power                       133.9 mW on the sustained workload
cells                       56,413 after synthesis, 68,999 placed,
                            543,711 um2
coverage, mutants           99.1% of lines, 97.7% of branches; 30 of 30
                            and 20 of 20 mutants killed
==========================  =================================================

The recorded figures (``runs/signoff.csv``) equal run 23's to the last
digit. The committed base views passed ``rebuilt`` (9 of 9).

Project scripts
---------------

- Scan shift: every chain passes (836/837/836/836/836/837/836 and 87
  flops, 3,668 cycles at 40 ns).
- Floorplan check: fails utilization only, 48.1% of the 1,171,784 um2 left
  by macros and halos against 46 +- 2% (cells, taps and the routed
  repair's cells); the ECO site is 34.7% dense, every member inside.
- Four-state: passes.
- ``DOPPLER_REFS`` 3, 6 and 8: every bench case passes (139 s).
- Clock latency: the mean at the register clock pins is 5.880 ns at ss,
  3.278 at tt and 2.168 at ff, of which the trunk from the west pin takes
  4.413, 2.471 and 1.635 ns.

``make signoff`` itself ended with a failure status, from the floorplan
check and from the stopped ECO revision.
