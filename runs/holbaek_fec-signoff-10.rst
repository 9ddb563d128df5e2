holbaek_fec sign-off 10
=======================

The top of timing ECO 4 (variant ``timing``), with the partition of
fec_module sign-off 7, run again as sign-off 9 was, after the stale slack
row had been removed from ``signoff/pending``:

::

   signoff run signoff/holbaek_fec.toml -D variant=timing -D partition_variant=eco \
       -D synthesized=build/holbaek_fec/results/asap7/holbaek_fec/tr -j 14 --record

It took 41 min 54 s (``make handoff-levels`` ran beside it on two
threads, and the project's own checks from its 35th minute). Its last
line:

::

   SIGNOFF PASS holbaek_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first whole sign-off of the top that passes. Its figures,
written to ``runs/signoff.csv`` by ``--record``:

==================================  ============================  ==========================
figure                              sign-off 10                   sign-off 7 (where read)
==================================  ============================  ==========================
setup slack, func at SS             +12.2 ps                      -54.5 ps (``scan_out[15]``)
hold slack, func and shift at FF    +3.3 ps                       -2.0 ps
hold slack, func at SS / TT         +24.2 / +15.6 ps            
setup slack, shift at SS            +4,997.8 ps                 
port register skew                  42.2 ps (limit 50)            40.7 ps
clock skew, core_clk mean arrival   76.2 ps, 542.3 ps           
clock slew                          46.4 ps (limit 60)            46.5 ps
static IR drop, worst rail          1.88%                         1.88%
power at the workload (TT)          266.1 mW                      266.0 mW
standard-cell area                  12,694.2 um2                  12,638.3 um2
placed cells / logic cells          70,545 / 50,273             
router and DRC violations           0 / 0                         0 / 0
vias, wire length                   787,973, 745,087 um         
coverage, lines / branches          99.75% / 99.71%               99.75% / 99.71%
mutants caught, all / control       100% / 90%                  
==================================  ============================  ==========================

The scan outputs carry no setup check in func, as the specification times
them in shift only (23 exceptions, 2,476 excepted endpoints). The slack
group passes its 45 items at every corner of both modes. The layout is the
variant ``timing`` of this machine's build: clock tree 8's routed top
(``tr``), the edge ECO, and timing ECO 4, each step at the thread counts
that ``make signoff`` pins. No ``make signoff`` from a clean checkout has
yet repeated it.
