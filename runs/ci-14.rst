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
f857854    the partition's timing ECO stage in make signoff, the       21 min 30s  ci: 17 passed, 0 failed
           slew repair on a load pin's driver
a6da821    the reset_edges bad case with a modelled skew, both bad     19 min 19s  ci: 18 passed, 0 failed
           cases of reset_edges in CI, the trunk table's source
           path and column width, the partition's pins kept off the
           tracks beside core_clk (taken back in ee68e56)
2b59941    the slew ECO stage, PARTITION_VARIANT passed to the flow,   22 min 5s   ci: 18 passed, 0 failed
           make signoff 6's records, README and pending rows
=========  ==========================================================  ==========  ===========================

The first ran beside the partition's detailed route of make signoff 4
(8 threads), so the machine had about 18 threads of work on 15 cores and
the top's bench took 979 s of the run. The second ran beside the top's
timing ECO of make signoff 4 (10 threads). The commits after f857854 add
records, the README and pictures. The third ran beside make signoff 5's
partition (8 threads) and counts one step more, the ``reset-edges-bad``
step. The fourth ran alone, after make signoff 6. A run of fe95576 beside the
top's sign-off was stopped, since the two did not fit in memory.
