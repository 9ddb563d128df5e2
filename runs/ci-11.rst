CI on this machine (3)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs:

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
f3deaf9    top: port buffers after global placement, electrical        15 min 4s   ci: 16 passed, 0 failed
           margins after global route, register tree moves
f767b9c    records of make signoff 2 and sign-off 5, pending rows,     14 min 26s  ci: 16 passed, 0 failed
           runs/signoff.csv renewed
=========  ==========================================================  ==========  ===========================

The first ran beside the end of the top's detailed route of global route 15
on 10 threads, the second alone. The commit after f767b9c adds the second
row of this table alone.
