make signoff 4 (clean checkout of 8ab121b)
==========================================

The first ``make signoff`` on the RTL with reset pipelines after the APB and
receive synchronizers (holbaek_fec RTL 2): ``git clone`` of main at 8ab121b
into a folder of its own (``/var/cache/holbaek/ms4``) on a new machine, with
an empty build folder, then ``time make signoff``, started at 15:39 on
28 December. Its flow, constraints and sign-off configuration are those of
make signoff 3; only the RTL, the bench's two reset expectations and the
partition utilization check had changed.

Steps
-----

==================================  ======================================
step                                result
==================================  ======================================
fec_module to its final report      8 threads, 15:39 to 17:03; global
                                    route 9 min, detailed route 65 min
                                    beside a CI run (passes 15,423, 2,126,
                                    1,351, 39, 7, 7, 5, then 1 marker in
                                    each of the last ten passes)
fec_module ECO and views            17:03 to 17:11; 3 endpoints mended with
                                    3 swaps to LVT
fec_module sign-off, -j 6           beside the top, ``SIGNOFF FAIL``: 25
                                    groups pass, slack, clocks and
                                    electrical fail (below)
holbaek_fec to global route         4 threads, 17:11 to 17:43
holbaek_fec detailed route          10 threads, 17:43 to 18:58 (beside
                                    the partition trial below); passes
                                    25,118, 2,764, 1,614, 40, 4, 4, 0
holbaek_fec edge ECO                ``edge_eco: 0 markers in
                                    5_route_drc.rpt``, 19:08 to 19:17
holbaek_fec timing ECO              10 threads, 19:17 to 20:33 with its
                                    final report and stream; own view
                                    before the repair setup +1.9 ps, hold
                                    -4.7 ps; 782 cells added (277 hold
                                    buffers reported), 5 slew drivers
                                    upsized; whole top routed again
                                    (passes 25,058, 2,829, 1,695, 55, 15,
                                    9, 9, 0); after the route setup
                                    +1.0 ps, hold +7.4 ps
holbaek_fec sign-off, -j 10         20:41 to 21:29, ``SIGNOFF FAIL``, 28
                                    groups pass, ``levels`` fails
own checks                          from 21:29; not ended when this record
                                    was written
==================================  ======================================

The partition's router left one marker, an M5 spacing between the
``core_clk`` pin (0.4 um long, on a net with the tree's double-spacing
rule) and the wire of ``dec_data[156]``, whose pin the pin placer had put
on the next track. Sign-off's own routing and DRC checks passed that layout
(``routing`` 5 of 5, ``drc`` 3 of 3, 0 violations), so the marker is the
router's rule and not the deck's. The pin placer leaves the clock pin's
neighbouring tracks free in no run; make signoff 3 routed the same pins
clean.

The partition's sign-off
------------------------

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 13 pins over; worst u_correct/skid_data[167]$_DFF_P_/SE 0.3318 ns (at most 0.32)
   FAIL  slack        46 of 48 items passed
           fail hold/func/FF: -0.003966 ns (at least 0), phy_rx_data[28] to u_rx_syndrome/beat_data[28]$_DFF_P_/D; 2 of 12793 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 76.828 ps (at most 60), u_dispatch/u_request_sync/stage1$_DFF_P_/CLK; 1 of 6272 pins over
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL fec_module (not signed off): 25 passed; failed: slack, clocks, electrical

Setup was +16.8 ps at SS, utilization 56.45% by sign-off's count, IR drop
0.72%, 47.6 mW. The three misses are new against make signoff 3, whose
partition came from the same flow on the old RTL:

- the tree builder hung ``u_dispatch/u_request_sync/stage1``, placed at
  x 39.9 um, on the leaf ``clknet_leaf_8_core_clk_regs`` whose buffer and
  twelve other sinks sit at x 128 to 139 um, 109 um away;
- one scan enable buffer (``place5222``, BUFx5) drives 13 flops of
  ``u_correct/skid_data`` at 0.332 ns of slew at SS, against 0.32;
- two PHY inputs miss hold at FF by up to 4.0 ps, since the flow's own view
  of the routed partition read -2.6 ps where its repair after global route
  had left its margin.

The flow has no stage that mends these on the routed partition: its ECO
(``flow/fec_module/eco.tcl``) swaps hold buffers to LVT for setup only.

The top's sign-off
------------------

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail fec_module: build/signoff/fec_module/report.json says FAIL
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL holbaek_fec (not signed off): 28 passed; failed: levels

Every other group passed, on the partition's views and layout of the same
run (variant ``eco``). Against make signoff 3, the layouts of release 1.0:

==================================  ==================  ==================
figure                              make signoff 4      make signoff 3
==================================  ==================  ==================
setup slack, worst corner           +1.0 ps             +7.6 ps
hold slack, FF                      +4.9 ps             +3.4 ps
port register skew                  27.5 ps             35.5 ps
clock slew at TT                    57.8 ps             46.2 ps
static IR drop, worst rail          1.88%               1.89%
power at the workload (TT)          266.1 mW            266.3 mW
standard-cell area                  12,662.5 um2        12,713.6 um2
placed cells                        69,896              70,785
router and DRC violations           0 / 0               0 / 0
coverage, lines / branches          99.75% / 99.71%     99.75% / 99.71%
mutants caught, all / control       100% / 90%          100% / 90%
==================================  ==================  ==================

The clock slew stands 2.2 ps under its limit of 60 ps, and setup 1.0 ps
over zero.

Own checks
----------

The layout checks had ended when this record was written; the scan, clock,
flat timing and four-state checks had not:

==========================  ======  ==================================================
check                       result  figures
==========================  ======  ==================================================
fec_module_layout           open    utilization 56.45%, limit 54.0% at most; SLVT 0
                                    of 53,518 cells; 6,140 hold buffers, 5.81% of the
                                    cell area (under 8%)
holbaek_fec_layout          pass    SLVT 0 of 69,896 cells; 8,698 hold buffers, 5.01%
                                    (under 10%)
fec_module_scan_shift       pass    4 chains
==========================  ======  ==================================================

The utilization check failed, and the script reported it as open
(``OPEN fec_module_layout``) under the row of ``signoff/pending``, which
still carried make signoff 3's figures in this checkout.

