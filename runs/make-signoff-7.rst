make signoff 7 (checkout of 7a4d55a)
====================================

``git clone`` of main into ``/var/cache/holbaek/ms7``, then ``time make
signoff``, started at 15:08 on 29 December on commit 7a4d55a. The flow is
make signoff 6's with the macro clock pins hung by their own positions
(``clock::attach_macros`` in ``flow/lib/clock.tcl``): each pin's buffer is
driven from above the ungated registers' leaf buffer nearest to the pin,
no longer from above the leaf of the nearest ungated register, and the
partition's decode-buffer read clocks from two levels above that leaf.

The partition's synthesis, floorplan and placement were not run again.
Their inputs are the same files as in make signoff 6 (``git diff ee68e56
7a4d55a`` touches the clock tree step, the top's flow and documents only),
which had them from make signoff 4. Its ``base`` results, logs and objects
up to ``3_place.odb`` were copied from make signoff 6's build
(``3_place.odb`` with the same sha1) and given one timestamp, so that
``make`` began at the clock tree. Every later step ran in this build.

The tree step at placement
--------------------------

The run was first started at 14:33 on commit fc4c7dc, with every macro
clock pin driven from one level above its nearest leaf, and stopped in the
partition's detailed route when the tree check read the read clocks late.
``make clock-skew LEVEL=fec_module STAGE=cts`` (placement parasitics, SS)
on the partition's tree:

==========================  ============================  ===========  ===========
tree                        read clocks (``rclk``)        core_clk     rx_clk skew
                                                          skew
==========================  ============================  ===========  ===========
make signoff 6 (nearest     on ``clknet_2_3__leaf_core_   133.0 ps     n/a
register's leaf)            clk_regs``, latest 426.4 ps   (fails)
fc4c7dc (nearest leaf, one  362.8 to 379.0 ps; the        87.9 ps      26.3 ps
level above it)             latest register 355.7 ps
7a4d55a (read clocks two    among the registers, the      89.0 ps      26.3 ps
levels above it)            latest of which 358.4 ps
==========================  ============================  ===========  ===========

In each of the three the latest core_clk sink is
``u_dispatch/u_request_sync/stage1`` (381.3 to 382.4 ps), on a leaf 109 um
from it, which the partition's timing ECO moves to a nearer leaf. A trial of
two levels for the write clocks too (a scratch checkout, not kept) brought
them to 252.0 to 259.1 ps against the rx_clk registers' mean of 284.1 ps
(52.5 ps of rx_clk skew), so they stay one level above their leaf. The
nearest core_clk leaf stands 56.1 to 70.7 um from a read clock pin, the
nearest rx_clk leaf 10.3 to 19.3 um from a write clock pin.

Steps
-----

==================================  ======================================
step                                result
==================================  ======================================
fec_module to placement             up to date (make signoff 6's
                                    databases)
fec_module tree to final report     8 threads, 15:08 to 16:14; tree 15:08
                                    to 15:09, global route to 15:16 (0
                                    overflow), detailed route to 16:11
                                    (1 marker left, mended by the
                                    timing ECO's route)
fec_module ECO                      16:14 to 16:17; 1 endpoint mended
                                    with 1 swap to LVT
fec_module timing ECO               8 threads, 16:17 to 17:06 with its
                                    final report and stream; own view
                                    before the repair setup +10.4 ps,
                                    hold -2.1 ps, 4 pins over the slew
                                    limit; ``u_dispatch/u_request_sync/
                                    stage1`` moved from a leaf 109.1 um
                                    away to one 36.4 um away; 167 hold
                                    buffers, 1 slew driver upsized; whole
                                    partition routed again (passes
                                    15,904, 1,847, 1,278, 21, 8, 8, 0);
                                    after the route setup +12.7 ps, hold
                                    +8.1 ps
fec_module views                    17:06 to 17:09; mean inner arrival
                                    core_clk 258.8 ps and rx_clk 213.5 ps
                                    at SS (make signoff 6: 258.2 and
                                    214.5)
fec_module sign-off, -j 6           17:09 to about 17:38 beside the top,
                                    ``SIGNOFF PASS``, 28 groups: setup
                                    +15.4 ps, hold +8.1 ps, clock slew
                                    37.0 ps, port register skew 37.5 ps,
                                    IR drop 0.72%, 47.6 mW, 7,730.5 um2
holbaek_fec to global route         4 threads, 17:09 to 17:44; tree
                                    17:20 to 17:31, global route to 17:44
                                    (0 overflow)
holbaek_fec detailed route          10 threads, 17:44 to 18:50; passes
                                    25,136, 2,945, 1,654, 47, 11, 11, 1,
                                    1, 0
holbaek_fec edge ECO                ``edge_eco: 0 markers in
                                    5_route_drc.rpt``, 18:56 to 19:04
holbaek_fec timing ECO              10 threads, from 19:04; own view
                                    before the repair setup +12.6 ps,
                                    hold -4.5 ps, 6 pins over the slew
                                    limit (worst 368.8 ps at a
                                    ``g_column[2].u_logic/u_tx_frame``
                                    driver); 790 hold buffers; whole top
                                    routed again (passes 24,943, 2,790,
                                    1,576, 41, 2, 2, 0) to 20:20; after
                                    the route setup +8.3 ps, hold +4.5 ps
holbaek_fec slew ECO                20:27 to 20:37; 15 drivers swapped to
                                    LVT, 2 pins left over the limit in
                                    the flow's extraction
holbaek_fec sign-off, -j 10         20:37 to 21:33 on variant ``slew``,
                                    ``SIGNOFF PASS``, 29 groups: setup
                                    +8.3 ps, hold +4.5 ps, port register
                                    skew 35.1 ps, clock slew 59.9 ps, IR
                                    drop 1.88%, 266.2 mW, 12,670.7 um2,
                                    coverage 99.75% / 99.71%
own checks                          from 21:33, by ``make signoff``
                                    (``flow/scripts/own_checks.sh``); at
                                    21:51 fec_module_layout open
                                    (utilization), holbaek_fec_layout,
                                    both scan shift checks and
                                    fec_module_clock_skew passed,
                                    holbaek_fec_clock_skew open, flat
                                    timing and the two xchecks running;
                                    at 22:11 flat timing in func read
                                    as by hand at SS and FF, and at TT
                                    setup +143.4 ps, hold +13.1 ps; its
                                    shift sessions and the xchecks were
                                    still running
==================================  ======================================

Flat checks by hand
-------------------

While the top's sign-off ran, once it had written its netlists and
extractions, the flat clock check and the flat timing of func at SS and FF
were run by hand with the own checks' commands, each with an output folder
of its own:

==========================  =======  ======================================
check                       result   figures
==========================  =======  ======================================
holbaek_fec_clock_skew      fails    core_clk latest sink 632.3 ps
                                     (``u_module0/u_tx_encoder/
                                     tx_data_q[152]``) against 600; skew
                                     99.6 ps, within 100; rx_clk<m> 321.1
                                     and 28.3 ps (make signoff 6: 723.3 /
                                     177.0 ps; make signoff 3: 645.2 /
                                     110.6 ps)
flat_timing, func SS / FF   fails    setup -25.5 ps at SS, 481 endpoints,
                                     480 of them partitions'
                                     ``u_rx_syndrome/beat_data`` behind
                                     the PHY receive inputs, one a
                                     column's ``u_tx_buffer`` clock gate
                                     enable; hold +28.0 ps at SS and
                                     +4.3 ps at FF (make signoff 6:
                                     -24.9 ps; make signoff 3: -24.7 ps)
==========================  =======  ======================================

The flat core_clk figures are better than release 1.0's, and the skew now
meets its target. The flat setup is 0.8 ps worse than release 1.0's, at
the same registers, whose budget leaves out the top's port buffer; this
run does not change that cause.

The partition's own checks
--------------------------

Run by hand on this build as soon as the partition's sign-off had ended,
with the commands that ``flow/scripts/own_checks.sh`` runs:

==========================  =======  ======================================
check                       result   figures
==========================  =======  ======================================
fec_module_clock_skew       passes   core_clk latest sink 348.1 ps
                                     (``u_tx_encoder/tx_data_q[152]``),
                                     skew 67.9 ps from
                                     ``u_dispatch/raw_header[9]``; rx_clk
                                     287.1 ps and 28.3 ps (make signoff 6:
                                     425.9 / 148.0 and 288.3 / 29.1 ps)
fec_module_layout           fails    utilization 56.54% against 54% (as
                                     in make signoff 6); SLVT 0%; hold
                                     buffers 6,326, 5.98% of the cell area
==========================  =======  ======================================
