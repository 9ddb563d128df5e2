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
the same registers, whose budget leaves out the top's port buffer. The
second pass below takes about 8 ps of that buffer's delay off.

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

Second pass: the PHY receive port buffers in LVT
------------------------------------------------

The first pass's own checks were stopped with the session at 22:11, with
flat timing in shift and the two xchecks unfinished, and ``make
handoff`` and the skew table beside them (``make handoff`` had reached the
top's shift views), so the run's exit status was not read.

On 30 December the flat setup miss was read path by path on the first
pass's flat report (func SS). The worst path, ``phy_rx0_data[119]`` to
``u_module0/u_rx_syndrome/beat_data[119]``, starts at the input delay of
350 ps after the reference register's clock (305.6 ps), passes the top's
port buffer ``phybuf_phy_rx0_data_119_`` (``BUFx2_ASAP7_75t_R``, 35.6 ps)
and then 19 of the partition's hold and input buffers (about 546 ps), and
is captured at 1260.6 ps, missing by 25.5 ps. The partition's budget at its
pins leaves that port buffer out. The flat check was run by hand on the
first pass's netlists with the 1,032 receive port buffers
(``phybuf_phy_rx*``) edited to ``BUFx2_ASAP7_75t_L`` in a copy of the top's
netlist, on the same extractions: setup -16.0 ps at 233 endpoints, hold
at FF unchanged at +4.3 ps (not on these paths). The LVT twin has the
same footprint and pins, so the swap needs no wire.

The top's slew ECO (``flow/holbaek_fec/slew_eco.tcl``, commit aec24e5)
now makes that swap ahead of its slew fixes, and its sign-off and the own
checks were run again in this build with the recipe's own command lines
(``make holbaek_fec-slew-eco NUM_CORES=10``, ``signoff run
signoff/holbaek_fec.toml -D variant=slew -D partition_variant=timing -j
10``, ``flow/scripts/own_checks.sh``). The partition and every earlier
step of the top are unchanged.

==================================  ======================================
step                                result
==================================  ======================================
holbaek_fec slew ECO                00:20 to 00:30, 9 min 50 s with its
                                    final report and stream; own view at
                                    the 1,032 partition receive pins
                                    before the swap setup +26.1 ps, hold
                                    +203.6 ps; after it setup
                                    +34.2 ps, hold +201.5 ps; 1,032 port
                                    buffers swapped, then the same 15
                                    slew drivers as the first pass, 2
                                    pins left over the limit in the
                                    flow's extraction; setup +8.3 ps and
                                    hold +4.5 ps before and after
holbaek_fec sign-off, -j 10         00:30 to 01:21 (50 min 46 s),
                                    ``SIGNOFF PASS holbaek_fec: 29
                                    passed``: setup +8.3 ps, hold
                                    +4.5 ps, port register skew 35.1 ps,
                                    clock slew 59.9 ps, IR drop 1.88%
                                    (VSS; VDD 1.81%), 266.2 mW (leakage
                                    0.606 mW, first pass 0.605),
                                    12,670.7 um2, 0 router and 0 DRC
                                    violations
hold and trunk tables               00:31 to 00:33, beside the sign-off
flat timing by hand, func SS / FF   about 00:55 to 01:05, on the sign-off's
                                    netlist and extractions: setup
                                    -16.0 ps at SS, 233 endpoints, TNS
                                    -1.21 ns; hold +28.0 ps at SS and
                                    +4.3 ps at FF, as in the trial
own checks                          01:29 to 02:04 (35 min 28 s): ``own
                                    checks: 6 passed, 3 open, 0 failed``
make handoff, insertion table       01:29 to 02:06 (wall time 2,205 s,
                                    2 threads), beside the own checks;
                                    both databases and streams judged
make skew-table                     01:29 to 02:05, beside them
==================================  ======================================

The own checks of the second pass:

==========================  =======  ======================================
check                       result   figures
==========================  =======  ======================================
fec_module_layout           open     utilization 56.54% against 54%
holbaek_fec_layout          passes   hold buffers 5.07%, SLVT 0%
fec_module_scan_shift       passes   4 chains
holbaek_fec_scan_shift      passes   20 chains (1,814 / 1,814 / 1,813 /
                                     829 in each partition, 6,690 /
                                     6,690 / 6,688 / 93 at the top),
                                     every bit out as sent
fec_module_clock_skew       passes   core_clk 348.1 ps latest, 67.9 ps
                                     skew; rx_clk 287.1 / 28.3 ps
holbaek_fec_clock_skew      open     core_clk 632.3 ps latest (limit
                                     600), 99.6 ps skew (limit 100);
                                     rx_clk<m> 321.1 / 28.3 ps
flat_timing                 open     func SS setup -16.0 ps at 233
                                     endpoints (232 ``beat_data``
                                     registers, one ``u_tx_buffer``
                                     clock gate enable at -1.1 ps); func
                                     TT +143.4 / +13.1 ps, FF +207.9 /
                                     +4.3 ps; shift SS +5,023.0 /
                                     +28.0 ps, TT +5,293.6 / +13.1 ps, FF
                                     +5,445.7 / +4.3 ps (setup / hold)
fec_module_xcheck           passes
holbaek_fec_xcheck          passes
==========================  =======  ======================================

Flat setup now reads -16.0 ps, 8.7 ps better than release 1.0's -24.7 ps.
The one clock gate enable, ``g_column[0].u_logic/u_tx_buffer/
g_entry[5].u_gate/u_icg/ENA`` at -1.1 ps, is reached from
``u_module0/u_header/hdr_status[5]`` through the partition's output buffer
and four gates of the column; the top's own sign-off, which times the
partition through its views, meets it. It was not mended in this run.

The hand-off's abstract check passed at both levels: the top's 4,263
port bits each have one pin (2,625 on M3, 131 on M4, 1,507 on M5), the
partition's 1,076 (742, 12, 322). The insertion table gives the
partitions' ``rx_clk`` pins 62.3 ps after the top's pins at SS, and the
skew table a flat mean of 592.1 ps for ``core_clk`` and 304.1 ps for
``rx_clk<m>`` at SS.

``make pictures-final VARIANT=slew`` on the second pass's databases drew
both pictures of the README byte for byte as the first pass had (the swap
changes no outline or position).
