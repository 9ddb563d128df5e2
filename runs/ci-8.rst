CI with the partition's setup ECO
=================================

A fresh clone of commit 7eacb1f (the partition's setup ECO, the PHY input
budget with ``-add_delay``, the sign-off variables for the ECO and grid
variants), run as CI runs it (``.ci/run`` with an empty HOME) at the lowest
priority beside both sign-off runs and the flat checks, in 42 min 24 s:

::

   PASS early (186 s)
   flow check took 2412 s
   11 passed, 0 failed
   ci: 16 passed, 0 failed

The commits after it change the run records, the README, the specification
and signoff/pending only.
