make signoff 2 (clean checkout of c995e91)
==========================================

The second run of ``make signoff`` from a clean checkout: ``git clone`` of
main at c995e91 into a folder of its own, with an empty build folder, then
``time make signoff NUM_CORES=10``, started at 16:50. The machine also ran
the experiments of holbaek_fec global routes 13 to 15 beside it, on up to 8
further threads, and from 19:47 the detailed route of global route 15,
which the kernel stopped (signal 9, out of memory at 18 GB) while this
run's top sign-off was running; so the two overlapped for 8 minutes only.

It ran to its end in 4 h 18 min 23 s (``real 258m22.582s``), and ``make``
exited with status 2, since the top's sign-off verdict was FAIL (below).
Its last lines:

::

   own checks: 6 passed, 3 open, 0 failed
   make: *** [Makefile:246: signoff] Error 1
   real    258m22.582s

Steps, from the run's logs:

==================================  ======================================
step                                result
==================================  ======================================
fec_module to its final report      8 threads; synthesis 1 min 31 s,
                                    global placement 1 min 49 s, tree
                                    1 min 6 s, global route 3 min 21 s,
                                    detailed route 35 min 45 s, final
                                    report 1 min 48 s
fec_module ECO, views               ran
fec_module sign-off, -j 10          ``SIGNOFF PASS fec_module: 27 passed``
                                    (the figures of fec_module sign-off 6)
holbaek_fec to its final report     10 threads; synthesis 58 s, global
                                    placement 4 min 9 s, tree 6 min 19 s,
                                    global route 16 min 26 s, detailed
                                    route 50 min 37 s with 0 violations,
                                    final report 5 min 24 s, GDS written
holbaek_fec edge ECO                no marker to mend; database passed
                                    through
holbaek_fec sign-off, -j 10         ``SIGNOFF FAIL``: 24 passed; failed:
                                    record; open: size, slack, clocks,
                                    electrical (46 min 8 s)
own checks                          6 passed, 3 open, 0 failed (about
                                    49 min; flat timing 37 min 16 s)
==================================  ======================================

The top's sign-off, on this run's layout (the flow of c995e91, which
budgets the rx chains' scan inputs as sign-off does):

- ``record`` failed: the run's slack moved further than 2% of the period
  from the figures that sign-off 4 recorded in ``runs/signoff.csv``
  (``hold_slack_ns: -0.019241, recorded as -0.11768``; ``setup_slack_ns:
  -0.041952, recorded as -0.00347``). The file was not renewed from this
  run, which ``make signoff`` runs without ``--record``.
- Hold: -19.2 ps at FF (``scan_in[1]`` to ``u_module0/scan_in[1]``; 348 of
  43,528 endpoints, -1.667 ns in all), 183 of them at the replay memories'
  ``wd_in`` and 128 at the partitions' ``tx_data``. At SS hold passes:
  ``scan_in[3]``, -117.7 ps in sign-off 4, is met.
- Setup: -42.0 ps at SS (``u_module0/hdr_status[5]`` to a clock gate enable
  of column 0's ``u_tx_buffer``; 11 endpoints, -247.1 ps in all), and
  -33.1 ps at the output ``scan_out[15]``.
- Clocks: port register skew 82.7 ps at SS against 50 ps (15 of 2,113,
  worst ``g_column[0].u_logic/u_rx_deliver/fifo_count[2]``), and clock slew
  70.2 ps at TT against 60 ps at ``g_column[3].u_logic/u_link/
  event_uncorrectable``.
- Electrical: 24 slew pins at SS (worst 0.4037 ns, ``u_tx_frame`` of column
  1), and 6 ports without a buffer (``adp_rx2_ready``, ``rx_rst0_n``,
  ``scan_out[0]`` to ``scan_out[3]``).
- Size: 50,241 cells against 42,000.
- Routing, LVS, DRC, IR drop, power, parasitics, gatesim, equiv, rtl, bench,
  coverage, mutants, crossings, sdc, constrained, exceptions, levels and
  goals pass.

Own checks on this run's layouts (``flow/scripts/own_checks.sh``, as ``make
signoff`` runs it):

- Pass: the top's layout checks (channels 10.368 um, 0 of 74,163 cells
  SLVT, hold buffers 8.28% of the standard-cell area), scan shift at both
  levels (20 of 20 chains at the top), the partition's flat clock check, and
  the four-state simulations of both levels.
- Open: the partition's utilization (56.56%, unchanged); the flat clock
  check of the top, core_clk at 764.3 ps at its latest sink
  (``u_module1/u_decode_buffer/g_bank[0].u_regfile/rclk``) against 600 ps,
  with 166.7 ps of skew after offsets against 100 ps; flat timing, setup
  -50.7 ps at SS in func (206 endpoints, -2.61 ns in all) and hold -28.1
  ps at FF in both modes (579 endpoints, -5.04 ns in all), with hold met at
  SS (+12.0 ps).

The rows of ``signoff/pending`` that this run met still carry the figures of
sign-off 4, as the checkout did; the own checks print those rows' text, and
the figures above are from their logs. So ``make signoff`` now runs to its
end from a clean checkout, and its wall time here is 4 h 18 min with a
second top build's experiments beside it; the top is not signed off.
