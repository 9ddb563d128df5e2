CI on this machine (4)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs:

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
8adc345    timing ECO (cell bars, slew buffer, whole route), make      20 min 52s  ci: 17 passed, 0 failed
           signoff's pinned thread counts, the partition's gate
           level as an option, skew schedule reasons, flat timing
           at TT
=========  ==========================================================  ==========  ===========================

It ran beside the first pass of timing ECO 2's whole detailed route of
the top on 10 threads.
