Clip guard ECO and views on run 16's trial database
===================================================

This exercises ``flow/eco.tcl`` and the view scripts of commit 5f68100 on
the current flow. The base is not a sign-off database: run 16's globally
routed database was routed again in a separate build folder with the router
stopped after four iterations (14,100 violations), then filled and taken
to ``6_final``. No figure here stands for either revision.

ECO up to routing
-----------------

The patched RTL was synthesized with the base's settings (``make synth
VARIANT=eco``) and ``flow/eco.tcl`` ran on the trial database::

    [INFO FLW-0907] ECO site: 0 cells moved out, 165 free stretches blocked (6645 um2)
    [INFO FLW-1020] 9023 pins compared, 1723 of them by ABC, 4 changed
    [INFO FLW-1020]   changed: u_regs.core_rdata\[4\]$_DFFE_PP_/D
    [INFO FLW-1020]   changed: u_resampler.use_short\[1\]$_DFF_P_/D
    [INFO FLW-1020]   changed: u_regs.core_rdata\[0\]$_DFFE_PP_/D
    [INFO FLW-1020]   changed: u_regs.core_rdata\[1\]$_DFFE_PP_/D
    [INFO FLW-1020] new registers: 8
    [INFO FLW-1020] cells added: 131 (8 flops), removed: 85
    [INFO FLW-1020] placement: 131 new cells, 82 of them aimed at the ECO site, 0 cells moved
    [INFO FLW-1020]   u_regs.clip$_DFFE_PN0P_: clock leaf clknet_leaf_72_clk_core_regs (P:clk_core)
    [INFO FLW-1020]   u_regs.clip$_DFFE_PN0P_: scan chain 3, ahead of u_resampler.pair\[1\]\[18\]$_DFF_P_

The routed session took no cell out of the ECO site (review row E3 keeps the
base's blockages until this script removes them). All eight new flops went
onto ungated ``clk_core`` leaves (``clknet_leaf_72`` and ``clknet_leaf_19``)
and into chains 2 and 3, each ahead of an existing member and so away from a
chain's end (E2, E5). The logic alone is 131 cells, so the antenna diodes of
the reroute may add at most 19 before the ECO's own limit of 150 (run 11's
ECO needed 62).

The detailed route of the touched nets then started from every violation
left in the trial base, not only those of the touched nets::

    [INFO DRT-0199]   Number of violations = 19713.
    [INFO DRT-0199]   Number of violations = 16298.
    [INFO DRT-0199]   Number of violations = 16004.

On this base the ECO's route would take as long as the base's own, so it
was stopped after three iterations. The antenna rounds, the proof of the
patched database, the site density after the change and the gather
region's slack after it were not reached.

Views
-----

``make views VARIANT=base`` built all sixteen views from the trial
database: GDS, LEF, both netlists, Liberty and SPEF at ss, tt and ff, both
SDCs and the three tables. The SDCs, the LEF and the Liberty files name no
path of this machine. The functional SDC states the insertion delays that
its budgets assume::

    #   clk_core at u_line_delay.preload_cells[133]$_DFF_P_/CLK: ss_100C_1v60 5.688, tt_025C_1v80 3.155, ff_n40C_1v95 2.078
    #   clk_reg at u_reg_if.ack_sync.first_stage$_DFF_PN0_/CLK: ss_100C_1v60 2.833, tt_025C_1v80 1.578, ff_n40C_1v95 1.041

The scan table gives chains of 836, 837, 836, 836, 836, 837, 836 and 87
flops. None of these views is committed, and no ``[[rebuilt]]`` entry
exists yet, since they come from a database that is not signed off. The
views of the clip guard revision were not built.
