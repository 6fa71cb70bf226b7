Run 11: first routed database and the whole sign-off run
========================================================

Flow of commit feaa858 (32 um band-face halos, met1 reserve 0.1 and 0.4 in
the band, 30 router iterations), from the global route of run 10. The RTL is
frozen at commit 83f6c19.

.. image:: 11_routed.png

Routing
-------

The detailed route took 62 minutes on 12 threads and ended after its 30
iterations with 47 violations, against run 10's 847 after 9::

    iterations 0-8   51,517  32,197  29,777  10,831  4,064  1,983  1,251  946  847
    iterations 9-29  677 ... 347  287  236 ... 99  71 ... 47

    Viol/Layer        met3   met4
    Metal Spacing       26      7
    Short                0     14

None of the last ones is congestion. They sit where our own supply wiring
meets the macros: the met4 band straps run onto the SRAM pin faces (y 457.1,
836.3 and 1,252.9 um), and in channel N3 one met3 stub crosses both straps,
which shorts VPWR to VGND. GDS, metal fill and the final report followed in
about a minute.

Sign-off
--------

``signoff run signoff/rmf.toml --record`` took 16 minutes on 10 threads. The
first run, without a pending list, ended SIGNOFF FAIL with 21 checks passed;
the run recorded in ``runs/signoff.csv`` is the second, with every miss in
``signoff/pending``.

==============  ======  ================================================
Check           Result  Figure
==============  ======  ================================================
lock, design    pass
bench           pass    16 of 16, 1.0 cycle a cell, latency 1,046
coverage        pass    99.1% of lines, 97.4% of branches
mutants         pass    30 of 30, 19 of 20 in control
size            pass    56,673 cells synthesized
structure       pass
equiv           pass    final netlist against the synthesized one
rtl             open    253 of 6,115 registers differ (register arrays)
crossings       pass    2,540 crossings
gatesim         pass    24 of 24
placement       pass    65,443 cells, 502,834 um2 without taps and fill
macros, grid    pass
routing         open    34 markers, 8 shorts (supply wiring at SRAM pins)
antenna         open    196 nets
power           pass    129.6 mW, 83.3 of it in the macros
ir              pass    0.27% (4.9 mV)
drc             open    29 markers (supply stubs and strap ends)
lvs             open    1 short
corners         pass
parasitics      pass
slack           open    setup -0.966 ns (1 endpoint), hold -0.071 ns
clocks          open    port skew 0.522 ns, clock-pin slew 854 ps at tt
electrical      open    1,240 slew misses, 1 capacitance, 2 port buffers
sdc             pass
constrained     pass
exceptions      pass    16 exceptions, each with its reason
goals           pass
==============  ======  ================================================

Every timing figure that crosses an SRAM pin is an estimate, since the SRAMs
have only a typical view. The worst setup path runs from
``u_line_delay.slot_delay.slot_out[1]`` to ``read_address[1][6]``, and 3.76
ns of it is one net::

     1   29.3840    0.1115    0.3727   13.8615 ^ wire16351/X (sky130_fd_sc_hd__buf_6)
     2  715.5141    1.4397    0.6922   14.5538 ^ wire16350/X (sky130_fd_sc_hd__buf_6)
     1   35.7041    0.2117    3.7611   18.3149 ^ wire16349/X (sky130_fd_sc_hd__buf_6)

That net took antenna diodes at global route after the slew repair had
buffered it, which also explains the 1,240 slew misses on diode pins. The
hold misses are one scan path in the gather, where the hold repair at global
route stopped.

The project's own scripts on the same database:

=========================================  ======================================
Script                                     Result
=========================================  ======================================
``make scan-shift`` on 6_final.odb         pass, 8 chains, 3,668 cycles at 40 ns
``make check-floorplan`` on 6_final.odb    9 of 10 items pass; utilization 44.6%
                                           of 1,171,784 um2; the ECO site is
                                           41.2% dense against 35 +- 5
four-state check (synthesized netlist)     pass
``make doppler-refs``                      pass at D = 3, 6 and 8
=========================================  ======================================

What comes next, by cause: stop the band straps short of the macro faces and
move the crossing stub in channel N3; repair slew and timing again after the
antenna repair at global route, then run the antenna repair after routing;
buffer ``scan_in[7]`` and ``scan_out[1]`` after stitching; keep the read
capture registers' clock leaves beside them; and find why the rtl check
pairs the bits of the two-dimensional register arrays wrongly.
