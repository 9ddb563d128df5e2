fec_module sign-off 7
=====================

The partition's PHY inputs now have both budgets on one reference, the late
one 350 ps from the mean rx_clk arrival and the early one at minus that
arrival, so that it counts from the rx_clk edge at the pin in the
partition's own sign-off as in the top's (fec_module hold cells 2). The
sign-off configuration also runs the partition's unit bench as an extra
bench. The layout is that of fec_module sign-off 6, unchanged. The whole
sign-off ran with ``signoff run signoff/fec_module.toml -D variant=eco -j 2
--record`` in 82 min, two jobs at a time beside the top's detailed route:

::

   PASS  sdc          21 of 21 items passed, 3918 s
   PASS  slack        48 of 48 items passed, 2739 s
   PASS  mutants      2 of 2 items passed, 4924 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS fec_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal those of sign-off 6 (setup +15.5 ps, hold
+0.9 ps, 47.6 mW), so ``runs/signoff.csv`` did not change. With the early
budget written from the pin and ``-add_delay``, the same layout had failed
``sdc`` ([-0.251, 0.099] ns against [0, 0.35]) in a first run of this
configuration on the delay-cell rebuild. The own layout check was not run
again; its utilization of 56.56% is that of sign-off 6.
