holbaek_fec sign-off 9
======================

The top of timing ECO 4 (variant ``timing``), with the partition of
fec_module sign-off 7:

::

   signoff run signoff/holbaek_fec.toml -D variant=timing -D partition_variant=eco \
       -D synthesized=build/holbaek_fec/results/asap7/holbaek_fec/tr -j 14 --record

Its slack group, 8 min in, passed every corner of both modes and failed
only on the pending list:

::

   FAIL  slack        45 of 46 items passed, 488 s
           fail pending/*: nothing fails under the pending row holbaek_fec:slack: remove the row

So no setup, hold, recovery, removal, gating or pulse-width check misses
on this layout. The run was stopped 11 min in, after 15 groups had passed
and none other had failed (lock, design, placement, size, structure,
grid, equiv, bench, rtl, coverage, parasitics, electrical, corners,
macros, crossings), and before it had written its report or
``runs/signoff.csv``. The row was removed, and the same command ran again
at once as holbaek_fec sign-off 10.
