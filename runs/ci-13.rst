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
=========  ==========================================================  ==========  ===========================

The first ran beside the detailed route of timing ECO 4, the second beside
the whole sign-off of the partition's gate-level tree, the third alone.
The commit after 840a483 adds its row to this record.
