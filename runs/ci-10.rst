CI on this machine (2)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs:

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
83f18ea    top clock tree 7: port buffers, leaves, clock layers,       22 min 5s   ci: 16 passed, 0 failed
           reset budgets
f19a2a5    repair after global route, edge ECO pass-through, records   19 min 43s  ci: 16 passed, 0 failed
81b96ec    records of the top's sign-off 4                             14 min 5s   ci: 16 passed, 0 failed
041ac42    pending rows of sign-off 4; rx scan budget, port buffers    14 min 28s  ci: 16 passed, 0 failed
8baf4ac    the port buffers after global route taken out again         14 min 38s  ci: 16 passed, 0 failed
=========  ==========================================================  ==========  ===========================

The first ran beside the release run's top and two tree steps, the second
beside the top's detailed route on 10 threads, the third beside the own
checks of sign-off 4, and the last two beside top builds to global route.
