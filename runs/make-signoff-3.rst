make signoff 3 (clean checkout of c0e8983)
==========================================

The third run of ``make signoff`` from a clean checkout: ``git clone`` of
main at c0e8983 into a folder of its own (``/var/cache/holbaek/release-3``),
with an empty build folder, then ``time make signoff``, started at 18:37:41
on 27 December. The flow and the sign-off configuration of c0e8983 are those
of the commits that carry this record: what came after it changes only
documents, run records and the labels of the hand-off tables.

The machine stopped the run at about 21:00, a minute into the timing ECO,
when the session that had started it ended. It was taken up again at 21:14
in the same folder, with the same build, by
``/var/cache/holbaek/release-3-resume.sh``, which runs the three steps of
the ``signoff`` recipe that were still to come with the recipe's own
command lines:

::

   make --no-print-directory holbaek_fec-timing-eco NUM_CORES=10
   signoff run signoff/holbaek_fec.toml -D variant=timing -D partition_variant=eco -j 10
   bash flow/scripts/own_checks.sh

``make signoff`` itself was not started again, since its recipe would have
repeated the partition's ECO, views and sign-off and the top's edge ECO,
which had all finished (about 50 minutes); the timing ECO starts from the
edge ECO's database and overwrites its own folder. So this is one
``make signoff`` in two parts, not one uninterrupted run.

Steps
-----

From the build's file times and logs:

==================================  ======================================
step                                result
==================================  ======================================
fec_module to its final report      8 threads, 18:37 to 19:22; global
                                    route 4 min 12 s, detailed route
                                    33 min 36 s (passes 14,205, 1,774,
                                    1,233, 44, 3, 3, 0 markers)
fec_module ECO and views            19:22 to 19:28; 7 endpoints mended
                                    with 7 swaps to LVT (worst
                                    ``u_rx_syndrome/beat_data[250]``,
                                    3.1 to 11.5 ps in the ECO's view)
fec_module sign-off, -j 6           19:28 to 19:47, ``SIGNOFF PASS
                                    fec_module: 28 passed``, its record
                                    check included
holbaek_fec to global route         4 threads beside the partition's
                                    sign-off, 19:28 to 19:55; tree
                                    8 min 7 s, global route 11 min 49 s
holbaek_fec detailed route          10 threads, 52 min 7 s, 25.1 GB;
                                    passes 26,010, 3,149, 1,789, 41, 5, 5,
                                    0 markers; final report and GDS by
                                    20:53
holbaek_fec edge ECO                ``edge_eco: 0 markers in
                                    5_route_drc.rpt``, database passed
                                    through; report and GDS by 20:58
(stop, then resumed at 21:14)
holbaek_fec timing ECO              10 threads, 21:14 to 22:17 with its
                                    final report and GDS; detailed route
                                    of the whole top from its guides
                                    49 min 50 s, 27.3 GB (passes 25,636,
                                    2,990, 1,615, 42, 12, 12, 0)
holbaek_fec sign-off, -j 10         22:17 to 22:56 (39 min 20 s),
                                    ``SIGNOFF PASS holbaek_fec: 29
                                    passed``, its record check included
own checks                          from 22:56: see below
==================================  ======================================

The top's route did not repeat that of clock tree 8's build (variant
``tr``, whose passes left 25,485, 3,137, 1,656, 39, 9, 5, 5 and 0 markers):
the two synthesized netlists differ at least in their ``src`` attributes,
which carry the checkout's path, and the placed databases differ after
that. So this run's layout is not the layout of holbaek_fec sign-off 10,
though it comes from the same flow at the same thread counts.

The timing ECO
--------------

The stage's own view, with the final report's extraction (its log,
``timing_eco.log``):

==========================  ==============  ==============  ==============
figure                      before          after repair    after route
==========================  ==============  ==============  ==============
worst setup slack           -7.3 ps         +2.9 ps         +8.3 ps
worst hold slack            -2.4 ps         +10.0 ps        +6.9 ps
slew pins over the limit    3               0               n/a
==========================  ==============  ==============  ==============

It found 720 hold endpoints and inserted 553 hold buffers, mended the two
setup endpoints (clock gate enables of column 1's ``u_tx_buffer``) with 3
resizes, upsized 2 slew drivers and buffered one (``tx_data[775]``), and
routed the whole top again to 0 markers.

Sign-off of both levels
-----------------------

Both sign-offs ran without ``--record`` and so compared their figures with
``runs/signoff.csv``; both ``record`` checks passed (19 of 19 items each).

==================================  ==================  ==================  ==================
figure                              holbaek_fec         holbaek_fec         fec_module
                                    make signoff 3      sign-off 10         make signoff 3
==================================  ==================  ==================  ==================
verdict                             PASS, 29 groups     PASS, 29 groups     PASS, 28 groups
setup slack, func at SS             +7.6 ps             +12.2 ps            +12.1 ps
hold slack, FF (both modes)         +3.4 ps             +3.3 ps             +2.2 ps
hold slack, SS / TT                 +26.4 / +15.9 ps    +24.2 / +15.6 ps    +24.8 / +12.8 ps
port register skew (worst mode)     35.5 ps             42.2 ps             47.1 ps
clock slew at TT                    46.2 ps             46.4 ps             35.7 ps
static IR drop, VDD / VSS           1.82% / 1.89%       1.82% / 1.88%       0.67% (worst)
power at the workload (TT)          266.3 mW            266.1 mW            47.7 mW
standard-cell area                  12,713.6 um2        12,694.2 um2        7,746.7 um2
placed cells                        70,785              70,545              53,828
router and DRC violations           0 / 0               0 / 0               0 / 0
vias, wire length                   792,050, 748,563    787,973, 745,087    531,775, 301,959
                                    um                  um                  um
coverage, lines / branches          99.75% / 99.71%     99.75% / 99.71%     100% / 100%
mutants caught, all / control       100% / 90%          100% / 90%          96.7% / 90%
==================================  ==================  ==================  ==================

The top's worst setup path runs from the input ``adp_rx1_ready`` to the
enable of column 1's ``u_rx_deliver/u_out_gate`` clock gate; its worst hold
path at FF is inside ``u_registers`` (``g_module[1].u_replays/count[10]`` to
``high_next[3]``). The partition's mutant report lists the same four
survivors as before (``fec_header`` earlier-uncorrectable, ``tx_encoder``
parity-due, ``fec_correct`` head load for ``dec_status``, ``forney_round``
in the header path); runs/tests-1.rst gives what each of them needs.

Own checks
----------

``flow/scripts/own_checks.sh``, from 22:56:30 to 23:26:52 (30 min 22 s,
make handoff and the hold and trunk tables beside it from 23:03). Its last
line:

::

   own checks: 6 passed, 3 open, 0 failed

==========================  ======  ==================================================
check                       result  figures
==========================  ======  ==================================================
fec_module_layout           open    utilization 56.64% (window 52 to 56%); SLVT 0 of
                                    53,828 cells; 6,428 hold buffers, 6.05% of the
                                    cell area (under 8%)
holbaek_fec_layout          pass    channels 10.368 um; SLVT 0 of 70,785 cells;
                                    9,630 hold buffers, 5.52% (under 10%)
fec_module_scan_shift       pass    4 chains (1,814, 1,814, 1,813, 827 flops)
holbaek_fec_scan_shift      pass    20 chains, own chains 6,690, 6,690, 6,688, 91
fec_module_clock_skew       pass    core_clk 128.3 to 350.1 ps, 82.1 ps of skew at
                                    5,445 registers and macro pins; rx_clk 107.7 to
                                    275.8 ps, 26.1 ps
holbaek_fec_clock_skew      open    core_clk latest sink 645.2 ps
                                    (``u_module0/u_decode_buffer/g_bank[0].u_regfile/
                                    rclk``, limit 600), 110.6 ps of skew after offsets
                                    (limit 100), from column 2's replay memory clock
flat_timing                 open    setup -24.7 ps at SS in func, 399 endpoints, -4.34
                                    ns in all; TT +136.1 ps, FF +205.0 ps; hold +24.8
                                    (SS), +12.8 (TT), +0.8 ps (FF) in both modes
fec_module_xcheck           pass    100 headers, 1,046 beats, no unknown control output
holbaek_fec_xcheck          pass    577 corrupted beats, 19 APB transfers
==========================  ======  ==================================================

Of the 399 flat setup endpoints, 397 are a partition's
``u_rx_syndrome/beat_data`` register behind a PHY receive input (worst
``u_module2/u_rx_syndrome/beat_data[194]``), the cause that
runs/fec_module-phy-1.rst gives, and two are clock gate enables of column
1's and column 3's ``u_tx_buffer`` (-1.1 and -0.2 ps), from
``u_module1/u_header/hdr_status[5]`` and ``u_module3``'s: launched at
598 ps inside the partition, whose register tree begins with four delay
buffers (``delaybuf_19`` to ``_22``, 104 ps), and captured at the gate's own
clock of 1,393 ps. The top's sign-off, which reads the partition's views,
passes both.

The rows of ``signoff/pending`` printed by this run still carried the
figures of holbaek_fec sign-off 10 and fec_module sign-off 7, as the
checkout did; the figures above are from this run's logs, and the rows now
carry them.

Against holbaek_fec sign-off 10
-------------------------------

The two tops come from one flow at one set of thread counts, and their
sign-off figures stay within record's 2% of the period. This run's layout
is 4.6 ps worse in setup (+7.6 against +12.2 ps), 14.4 ps worse on the flat
core_clk latest sink (645.2 against 630.8 ps) and 3.8 ps worse in flat
setup (-24.7 against -20.9 ps), and its trunk reaches the taps 7 to 11 ps
later (302.9 to 317.9 ps against 294.5 to 306.4 ps, ``make trunk-table``).
Release 1.0 takes this layout, since it is the one that ``make signoff``
rebuilds from the committed files.

Release runs
------------

Once the run had ended, the release bars were applied to the same
layouts, in the same folder, each run with a folder of its own so that the
reports of make signoff 3 stayed in ``build/signoff``:

::

   signoff run signoff/fec_module.toml -D variant=eco -j 4 --release --out build/release/fec_module
   SIGNOFF PASS fec_module: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   real    27m13.800s

   signoff run signoff/holbaek_fec.toml -D variant=timing -D partition_variant=eco -j 9 --release --out build/release/holbaek_fec
   SIGNOFF PASS holbaek_fec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   real    42m58.782s

The partition's ran beside the timing ECO, the top's beside the flat timing
check and ``make handoff``. Both reports carry ``"release": true`` and
nothing in ``not_run``, with the figures of make signoff 3 above. ``lock``
is not applicable in this folder, which has no locked limits beside it; the
working checkout's ``signoff lock`` compares them.

Hand-off
--------

``make handoff`` ran twice on this run's databases, in the same folder:
first on the checkout of c0e8983 with the hand-off tables' labels given on
the command line (30 min 56 s, beside the top's release run), then from the
release commit 20f2b25 itself with no variable given (30 min 50 s, beside
CI). The second manifest reads ``from commit 20f2b25`` and marks every
database and stream as judged; its 50 files have the same sha256 as the
first run's. ``make hold-table``, ``make trunk-table``, ``make
insertion-table`` and ``make skew-table`` (29 min 34 s) generated the
committed tables from the same databases and sign-off extractions, and
``make pictures-final VARIANT=timing`` the layout pictures.
