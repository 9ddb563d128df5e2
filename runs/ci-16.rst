CI on this machine (8)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority, each with its own build.

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
513049b    the top's slew ECO swaps the PHY receive port buffers to    18 min 55s  ci: 18 passed, 0 failed
           LVT; make signoff 7's second-pass figures in README,
           pending rows, integration notes, hold and trunk tables
8a6f0ea    make signoff 7's second-pass record, run table rows,        18 min 18s  ci: 18 passed, 0 failed
           integration notes, insertion and skew tables
=========  ==========================================================  ==========  ===========================

The first ran beside make signoff 7's second-pass own checks, ``make handoff`` and
``make skew-table``, with a watch that would have stopped it below 5 GB of
free memory; it did not have to. The second ran alone. CI stops at the partition's global
placement, so it does not run the slew ECO that the first commit changes.
