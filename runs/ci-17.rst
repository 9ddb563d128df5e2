CI on this machine (9)
======================

A fresh clone of main, run as CI runs it (``.ci/run`` with an empty HOME),
at low priority, with its own build. It ran alone.

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
1f466af    the receive reset and the APB answer during a core reset    18 min 39s  ci: 18 passed, 0 failed
           in the partition document, interface, specification and
           design review; run record of holbaek_fec RTL 2
=========  ==========================================================  ==========  ===========================

The commit changes documents and a run record only, which no CI step
reads.
