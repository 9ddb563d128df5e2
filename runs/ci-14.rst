CI on this machine (6)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs. The machine was new, with an empty
/var/cache, so every build started from nothing.

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
f430b59    reset pipelines after the APB and receive synchronizers,    26 min 54s  ci: 17 passed, 0 failed
           the utilization limit of 54%, the interface and
           specification sentences, the reset_edges unit test
=========  ==========================================================  ==========  ===========================

The first ran beside the partition's detailed route of make signoff 4
(8 threads), so the machine had about 18 threads of work on 15 cores and
the top's bench took 979 s of the run.
