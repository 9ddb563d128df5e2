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
086496e    sign-off 6 records, the ECO's database written before its   23 min 54s  ci: 17 passed, 0 failed
           extraction, wire ends for the stream, own checks on the
           signed variants
c9ac394    pending rows with sign-off 6's and flat timing's figures    22 min 33s  ci: 17 passed, 0 failed
=========  ==========================================================  ==========  ===========================

The commits after c9ac394 are run records, the README, the integration
notes and the hand-off's run name. The first ran beside the first pass of timing ECO 2's whole detailed route of
the top on 10 threads, the second beside its second run's route and the
own checks.
