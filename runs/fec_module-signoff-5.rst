fec_module sign-off 5
=====================

The partition of fec_module route 3 after its setup ECO (variant ``eco``),
judged by ``signoff run signoff/fec_module.toml -D variant=eco -j 5
--record`` in 54 min 42 s, beside the top's sign-off 2:

::

   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fec_module: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The views that the top reads were written from the same database, each in
a session of one corner, before the run.

===============================  =====================  =====================
figure                           sign-off 2 (route 2)   sign-off 5 (route 3)
===============================  =====================  =====================
setup slack (SS)                 +75.4 ps               +15.5 ps
hold slack (worst corner)        +3.0 ps                +0.9 ps
static IR drop, VDD / VSS        1.08% / 0.86%          0.68% / 0.59%
power                            46.9 mW                47.6 mW
cell area                        7,500 um2              7,734 um2
wire length                      295,402 um             301,574 um
===============================  =====================  =====================

Before it, sign-off 3 ran on route 3 without the ECO and failed setup at SS
(-24.9 ps, four PHY input paths; runs/fec_module-route-3.rst), and
sign-off 4 ran on the ECO's database and was stopped after its IR drop had
passed: the pending row for that check, under which nothing failed any
more, would have failed the run. The row was removed and the run repeated.

Not judged here, and open in the project's own checks: the partition's
utilization, 56.56% against 54% (``fec_module_layout`` in signoff/pending).
