fec_module early sign-off 1
===========================

``signoff run signoff/fec_module.toml --early`` on the database of global
placement run 2, with a design description of the partition written only for
this run (the project's own is not written yet), took 1 min 25 s.

The first run failed ``sdc`` in both modes, because the partition's limits give
no port budgets:

::

   fail input_delay/func: core_srst_n, dec_ready, tx_data[0] and 257 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns as written at SS)
   fail driver/func: core_clk, core_srst_n, dec_ready and 522 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The configuration now states the budgets derived in the partition SDC, with
the drivers and loads, for each mode. The second run gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  19 of 19 items passed, 80 s
   PASS  exceptions   3 of 3 items passed, 80 s
   PASS  sdc          21 of 21 items passed, 82 s
   SIGNOFF PARTIAL fec_module (not signed off): 5 passed

The early run does not judge the port budgets against the mean arrival, slack,
legal placement or the crossings, which need the routed database.
