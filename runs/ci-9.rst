CI on this machine
==================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs:

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
6b17d28    the partition's setup ECO, the top grid and bump map        16 min 28s  ci: 16 passed, 0 failed
6a50227    top RTL without equal registers, the PHY band, M7 estimate  18 min 25s  ci: 16 passed, 0 failed
d492c93    edge ECO, band rows, scan tracer, core_rst_n removal        16 min 6s   ci: 16 passed, 0 failed
=========  ==========================================================  ==========  ===========================

The commits after d492c93 change the run records and the specification's
text only.

A first start on 6b17d28 shared its clone's folder with an earlier start
that had not been stopped and whose folder had been deleted under it; it
reported "ci: 0 passed, 1 failed", with flow checks that found no
``3_3_place_gp.odb``. It was stopped, and a new clone was run alone.
