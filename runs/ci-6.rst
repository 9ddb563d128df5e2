CI after the top's first whole sign-off run
===========================================

A fresh clone of commit 4a9ccbb (the top's routed layout, its pending rows,
the ``[[allow]]`` and crossing entries, the functional scan budgets of
50 ps), run as CI runs it (``.ci/run`` with an empty HOME) on an otherwise
idle machine, in 24 min 59 s:

::

   PASS signoff-holbaek_fec (1390 s)
   PASS signoff-fec_module (1316 s)
   PASS fec_module-gpl (588 s)
   PASS scan-shift (62 s)
   PASS xcheck-top (141 s)
   PASS early (207 s)
   ci: 16 passed, 0 failed

The commits after it change the specification's text and the run records
only.
