CI on this machine (5)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs:

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
36a47ab    func mode without setup to the scan outputs, timing ECO     17 min 26s  ci: 17 passed, 0 failed
           hold margin and SDC read after the parasitics, the PHY
           input record
a24193b    sign-off 8 to 10 records, pending rows, README,             14 min 39s  ci: 17 passed, 0 failed
           integration notes, generated tables and the layout
           picture from sign-off 10
840a483    the gate-level tree's whole sign-off, pending row, design   13 min 14s  ci: 17 passed, 0 failed
           review, this record
820535d    the specification's note on the gate-level option           13 min 59s  ci: 17 passed, 0 failed
8245408    release 1.0 (20f2b25: records, documents, generated         15 min 33s  ci: 17 passed, 0 failed
           tables and pictures of make signoff 3), then the unit
           benches' and models' build folders under build/
d199b71    the PHY budget and rx tree trials' records, README and      15 min 1s   ci: 17 passed, 0 failed
           pending rows
697790c    the second rx trial's record and pending row                15 min 24s  ci: 17 passed, 0 failed
=========  ==========================================================  ==========  ===========================

The first ran beside the detailed route of timing ECO 4, the second beside
the whole sign-off of the partition's gate-level tree, the third and fourth
alone, the fifth beside ``make handoff`` from the release commit, two bench runs
of a probe (3 threads each) and the
partition's global route with a late PHY budget of 390 ps (4 threads).
The commits after 8245408 add records only; the sixth ran beside the
second rx tree trial (6 threads), the seventh alone, and the commit after
697790c adds their rows.
