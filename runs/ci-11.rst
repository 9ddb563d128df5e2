CI on this machine (3)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs:

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
f3deaf9    top: port buffers after global placement, electrical        15 min 4s   ci: 16 passed, 0 failed
           margins after global route, register tree moves
=========  ==========================================================  ==========  ===========================

It ran beside the final report of the top's global route 15 and the end of
its detailed route on 10 threads. The commits after f3deaf9 are run records,
pending rows and the sign-off figures of ``runs/signoff.csv``.
