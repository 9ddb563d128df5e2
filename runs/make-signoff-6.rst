make signoff 6 (checkout of ee68e56)
====================================

``git clone`` of main at ee68e56 into ``/var/cache/holbaek/ms5b``, then
``time make signoff``, started at 22:28 on 28 December. The flow is make
signoff 4's with the partition's timing ECO stage (variant ``timing``), from
which the partition's views and sign-off now come, and the top's slew repair
on a load pin's driver.

The partition's stages through its final report were not run again. Their
inputs are the same files as in make signoff 4 (``git diff 8ab121b ee68e56``
touches only the timing ECO scripts, the trunk table script and the
recipe's new stage), and make signoff 5 had just rebuilt them at the same
thread count with the same sha1 for every database up to the point where
its inputs differed. make signoff 4's ``base`` variant of the partition
(results, logs, reports and objects) was copied into the new build and
given one timestamp, so that ``make`` found it up to date. Every later step
ran in this build: the partition's setup ECO, timing ECO, views and
sign-off, and the whole top.

Steps
-----

==================================  ======================================
step                                result
==================================  ======================================
fec_module to its final report      up to date (make signoff 4's
                                    databases); stream written again
fec_module ECO                      22:28 to 22:30; 3 endpoints mended
                                    with 3 swaps to LVT, as in make
                                    signoff 4
fec_module timing ECO               8 threads, 22:30 to 23:16 with its
                                    final report and stream; own view
                                    before the repair setup +16.9 ps, hold
                                    -2.6 ps; ``u_dispatch/u_request_sync/
                                    stage1`` moved from a leaf 109.1 um
                                    away to one 36.4 um away; 185 hold
                                    buffers, 1 slew driver upsized (BUFx5
                                    to BUFx8), the clock pin's net without
                                    the spacing rule; whole partition
                                    routed again (passes 15,738, 2,069,
                                    1,167, 51, 11, 5, 0); after the route
                                    setup +12.8 ps, hold +8.6 ps
fec_module views                    23:16 to 23:19
fec_module sign-off, -j 6           23:19 to 23:47 beside the top,
                                    ``SIGNOFF PASS``, 28 groups
holbaek_fec to global route         4 threads, 23:19 to 23:56
holbaek_fec detailed route          10 threads, 23:56 to 01:00; passes
                                    25,021, 3,056, 1,604, 29, 7, 7, 0
holbaek_fec edge ECO                ``edge_eco: 0 markers in
                                    5_route_drc.rpt``, 01:06 to 01:13
holbaek_fec timing ECO              10 threads, 01:13 to 02:25 with its
                                    final report and stream; own view
                                    before the repair setup +12.4 ps, hold
                                    -0.1 ps, 4 pins over the slew limit;
                                    9 hold buffers in the repair's
                                    report, 892 cells added in the
                                    stage's own count, 4 slew drivers
                                    upsized; whole top routed again
                                    (passes 25,213, 3,065, 1,755, 51, 0);
                                    after the route setup +17.3 ps, hold
                                    +7.4 ps
holbaek_fec sign-off, -j 10         02:25 to 02:48, stopped (below)
holbaek_fec slew ECO                4 threads, 02:40 to 02:52, by hand
                                    from a checkout of 5a136f2 on this
                                    build (below)
holbaek_fec sign-off, -j 10         02:53 to 03:01 on variant ``slew``,
                                    killed by the kernel for memory
                                    beside a CI run; again 03:05 to
                                    03:57, alone, ``SIGNOFF PASS``, 29
                                    groups
own checks                          by hand, 23:50 to 03:55 (below)
==================================  ======================================

The counts of the timing ECO differ: the hold repair reported 9 buffers in
its last round, and the stage counted 892 instances that were not in the
database before it. The difference was not traced.

The top's first sign-off
------------------------

The sign-off of the timing variant failed two groups in its first 11
minutes and was stopped at 02:48, with ``make signoff``:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 298 s
           fail gds/cells: 1 cells differ between the GDS and the database: fec_module is not drawn as in its library
   FAIL  electrical   11 of 13 items passed, 664 s
           fail slew/func/SS: 2 pins over; worst g_column[2].u_logic/u_tx_frame/_1949_/Y 0.323 ns (at most 0.32), g_column[3].u_logic/u_tx_frame/_1990_/Y 0.3209 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 668 s

The top's stream took the partition's layout from ``PARTITION_VARIANT`` in
the top's ``config.mk``, which still named the ``eco`` variant, while the
partition's sign-off and views had moved to ``timing``. The Makefile's own
``PARTITION_VARIANT`` did not reach the flow, since it was not passed to
ORFS. Make now passes it, and the top's default is ``timing``.

The timing ECO had upsized the drivers of the four pins over the limit
before its route. The whole route then lengthened two other nets of
``u_tx_frame`` to just over the limit. The new stage ``holbaek_fec-slew-eco``
(``flow/holbaek_fec/slew_eco.tcl``, variant ``slew``) swaps the driver of
every pin within 20 ps of the limit for its LVT twin, which has the same
footprint, so no wire moves. It swapped 17 drivers: 14 of them in the
``u_tx_frame`` of columns 0, 2 and 3, and 3 buffers that drive partition
inputs. In
the flow's extraction three partition inputs stay over the limit
(``u_module2/scan_in[0]`` 399.6 ps, ``rx_rst_n`` 388.8 ps, ``scan_in[3]``
384.3 ps), behind long wires that a swap does not mend. Sign-off's
extraction had found no partition input over the limit. Setup (+17.3 ps)
and hold (+7.4 ps) did not move in the stage's view. It streamed the top
with the partition's timing variant.

The stage ran from a second checkout (commit 5a136f2, the Makefile and
scripts of the next ``make signoff``) whose ``build`` is a link to this
run's build, and sign-off and the own checks followed from there by hand,
with the recipe's command lines.

The partition's sign-off
------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 415 s
   PASS  slack        48 of 48 items passed, 415 s
   PASS  clocks       16 of 16 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fec_module: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=================================  ===============  ===============
figure                             make signoff 4   make signoff 6
=================================  ===============  ===============
verdict                            FAIL, 25 pass    PASS, 28 pass
setup at SS                        +16.8 ps         +9.8 ps
hold at FF                         -4.0 ps          +7.2 ps
worst slew (limit 320 ps)          331.8 ps         310.7 ps
clock slew at TT (limit 60 ps)     76.8 ps          36.8 ps
port register skew, core_clk, SS   n/a              36.3 ps
static IR drop, worst rail         0.72%            0.72%
power                              47.6 mW          47.6 mW
cell area                          n/a              7,730.2 um2
=================================  ===============  ===============

The three groups that failed in make signoff 4 pass. The worst hold is at
FF, and the worst slew is now a solver's logic pin.

The partition's own checks
--------------------------

Run by hand on this build while the top routed, with the commands of
``flow/scripts/own_checks.sh``:

- layout: utilization 56.54% against 54% (fails), 6,325 hold buffers,
  5.98% of the cell area (passes), no SLVT cell (passes);
- scan shift: 4 of 4 chains pass;
- clock skew: core_clk 148.0 ps after offsets against 100 ps (fails),
  from ``u_dispatch/g_held.held_syndromes[54]`` at 277.9 ps to the read
  clock of ``u_decode_buffer/g_bank[0].u_regfile`` at 425.9 ps. The same
  check on make signoff 4's partition read 148.6 ps.

Each macro's clock pin is hung, through a buffer of its own beside the
macro, on the parent of the leaf that clocks the nearest ungated register.
For three of the four read clocks that register is
``u_dispatch/u_request_sync/stage1``, whose leaf buffer stands 109 um from
it, and the fourth hangs beside the next leaf. All four buffers are fed from
``clknet_2_3__leaf_core_clk_regs``, whose buffer stands 166 um from that of
bank 0. The timing ECO moves the register to a nearer leaf after the
macros have been hung, so their branch stays long. The remedy, hanging each
macro on the leaf buffer nearest to it in the tree step, needs both levels
built again and was not tried. The row ``fec_module_clock_skew`` stands in
``signoff/pending``.

The top's sign-off
------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 661 s
   PASS  slack        45 of 45 items passed, 663 s
   PASS  lvs          7 of 7 items passed, 719 s
   PASS  ir           2 of 2 items passed, 1897 s
   PASS  drc          3 of 3 items passed, 3001 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS holbaek_fec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=================================  ===============  ===============
figure                             make signoff 4   make signoff 6
=================================  ===============  ===============
verdict                            FAIL (levels)    PASS, 29 groups
setup, worst corner                +1.0 ps          +17.3 ps (SS)
hold, worst corner                 +4.9 ps          +3.9 ps (FF)
port register skew                 27.5 ps          33.5 ps
clock slew at TT (limit 60 ps)     57.8 ps          54.9 ps
static IR drop, worst rail         1.88%            1.89% (VSS)
power                              266.1 mW         266.2 mW
standard-cell area                 12,663 um2       12,671 um2
=================================  ===============  ===============

Own checks
----------

``flow/scripts/own_checks.sh`` was not run through on this layout. Each of
its nine checks was run by hand with its own command, after the stage that
it reads: the partition's on this build from the checkout of ee68e56, the
top's layout check, clock check and flat timing from the checkout of
5a136f2 on the variant ``slew``.

======================  ======  ==============================================
check                   result  figures
======================  ======  ==============================================
fec_module_layout       fails   utilization 56.54% against 54%; hold buffers
                                5.98%, no SLVT
holbaek_fec_layout      passes  hold buffers 5.03%, no SLVT, channels
                                10.368 um
fec_module_scan_shift   passes  4 chains (1,814, 1,814, 1,813, 829 flops)
holbaek_fec_scan_shift  passes  20 chains; run on the variant ``timing``,
                                which the slew ECO changed only by the cell
                                flavour of 17 drivers, and again on ``slew``
fec_module_clock_skew   fails   core_clk 148.0 ps against 100
holbaek_fec_clock_skew  fails   core_clk 723.3 / 177.0 ps against 600 / 100
flat_timing             fails   setup -24.9 ps at SS in func, 325 endpoints,
                                all ``beat_data`` behind PHY inputs; hold
                                +3.8 ps at FF
fec_module_xcheck       passes  four-state run of the partition
holbaek_fec_xcheck      passes  four-state run of the top
======================  ======  ==============================================

The four misses stand in ``signoff/pending`` with these figures.
