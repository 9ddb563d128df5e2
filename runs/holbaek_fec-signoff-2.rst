holbaek_fec sign-off 2
======================

The routed top of holbaek_fec detailed route 2 with the grid of
holbaek_fec grid 1 (variant ``grid``, ``make holbaek_fec-grid-eco``), its
stream merged with the partition of fec_module route 3 after its ECO, and
the partition's views from that database: ``signoff run
signoff/holbaek_fec.toml -D variant=grid -D partition_variant=eco -j 10
--record``, 1 h 42 min, beside fec_module sign-off 5.

::

   SIGNOFF FAIL holbaek_fec (not signed off): 18 passed; failed: structure, crossings, ir, sdc; open: size, rtl, parasitics, slack, clocks, electrical, levels

structure, crossings, ir and sdc failed only because their pending rows,
mended after sign-off 1, had nothing left to hold; the rows were removed.
routing, drc (265 of 1,323 windows) and lvs passed on the new M7, M8 and M9
shapes.

=====================================  ====================  ====================
figure                                 sign-off 1            sign-off 2
=====================================  ====================  ====================
setup slack, SS                        -93.4 ps (67)         -88.6 ps (63)
hold slack, worst corner               -143.5 ps SS          -83.0 ps SS
hold endpoints below zero, FF func     2,421                 1,370
worst hold endpoint                    phy_rx0_data          scan_in[2]
removal, shift SS                      -52.8 ps              -53.0 ps
static IR drop, VDD / VSS              10.18% / 8.85%        1.82% / 1.90% (*)
port register skew, SS                 97.3 ps               95.2 ps
registers whose next state differs     17,140                17,145
=====================================  ====================  ====================

(*) From the IR check below. Sign-off adds a hardened block's power from
the block's own run of the same GDS, and fec_module sign-off 5 had not
finished when sign-off 2 took the top's power, so there each partition
counted 0 W, the top drew 75.2 mW in all (262.9 mW in sign-off 1) and the
drop read 1.72% and 1.15%. For the same reason ``levels`` found no run of
the partition on its GDS.

IR check
--------

Once fec_module sign-off 5 had passed, ``signoff run
signoff/holbaek_fec.toml -D variant=grid -D partition_variant=eco --only
power,ir`` (23 min) judged the same layout again:

::

   note: each fec_module counts with the 47.62 mW of its own run
   figures: power_mw=265.63
   Percentage drop  : 1.82 %   (VDD)
   Percentage drop  : 1.90 %   (VSS)

Both meet the top's 2.2%; the run failed only on the pending row for IR
drop, which was removed. The estimate of holbaek_fec grid 1 had read 1.81%
and 1.88%.

The PHY inputs, whose hold sign-off counts from the ideal ``rx_clk<m>``
edge, now meet it: the partition's views give them a hold time of
-68.3 ps at FF. The worst hold misses are the scan inputs of partition 0
(``scan_in[0]`` to ``[3]``, -62 to -81 ps at FF), for the same reason as the
PHY inputs were, and the error counters' registers in the strip
(``u_registers/g_module[1].u_corrected/count[8]`` to ``high_next[0]``,
-78.0 ps at FF).
