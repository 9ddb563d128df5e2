holbaek_fec sign-off 7
======================

The top of timing ECO 2's sixth try (variant ``timing``: the database
written before the stage's own extraction, so that the router's patches
stay), with the partition of fec_module sign-off 7:

::

   signoff run signoff/holbaek_fec.toml -D variant=timing -D partition_variant=eco \
       -D synthesized=build/holbaek_fec/results/asap7/holbaek_fec/tr -j 12 --record \
       --out build/signoff7

It took 63 min 12 s. Its last line:

::

   SIGNOFF OPEN holbaek_fec (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC and LVS, which failed in sign-off 6 on the dropped patches
and the lost wire ends, now pass, as does electrical. Every other figure is
that of sign-off 6: ``runs/signoff.csv``, written again by this run, is
unchanged. The only open group is slack, with two endpoints:

::

   fail output_setup/func/SS: -0.054526 ns (at least 0), u_module3/scan_out[3] to scan_out[15]; 1 of 2118 endpoints miss
   fail hold/func/FF: -0.002025 ns (at least 0), adp_tx0_valid to g_column[0].u_logic/u_tx_buffer/in_valid$_SDFF_PN0_/D; 1 of 43560 endpoints miss
   fail hold/shift/FF: -0.002025 ns (at least 0), adp_tx0_valid to g_column[0].u_logic/u_tx_buffer/in_valid$_SDFF_PN0_/D; 1 of 43560 endpoints miss

Both stand in ``signoff/pending`` with their causes. The own checks of
this session ran on sign-off 6's outputs, whose netlist and placement this
layout shares (flat clock 631.5 ps and 104.5 ps of skew; flat timing setup
-20.9 ps at SS, hold -3.6 ps at FF); they were not run again on this run's
extraction.
