holbaek_fec sign-off 8
======================

The top of timing ECO 3 (variant ``timing``: hold margin 10 ps), with the
partition of fec_module sign-off 7, and the func mode's SDC now without a
setup check to the scan outputs (the specification, section Partition
port budgets):

::

   signoff run signoff/holbaek_fec.toml -D variant=timing -D partition_variant=eco \
       -D synthesized=build/holbaek_fec/results/asap7/holbaek_fec/tr -j 12 --record

It took 54 min 6 s, beside the first 30 minutes of timing ECO 4. Its last
line:

::

   SIGNOFF OPEN holbaek_fec (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at every corner in both modes: +5.5 ps at SS in func, the
worst inside the top. ``sdc``, ``constrained`` and ``exceptions`` pass with
the new exception (23 exceptions, 2,476 excepted endpoints; sign-off 7:
22 and 2,456). A run of ``--only sdc,constrained,exceptions,slack`` on
sign-off 7's layout (variant ``timing_s7``, ``--out build/so-scan-s7``)
had shown the same first: setup +7.6 ps, only the hold endpoint below left.

Hold misses at one endpoint, by less than 1 ps:

::

   fail hold/func/FF: -0.000766 ns (at least 0), adp_tx0_valid to g_column[0].u_logic/u_tx_buffer/in_valid$_SDFF_PN0_/D; 1 of 43560 endpoints miss
   fail hold/shift/FF: -0.000766 ns (at least 0), adp_tx0_valid to g_column[0].u_logic/u_tx_buffer/in_valid$_SDFF_PN0_/D; 1 of 43560 endpoints miss

The path is the port buffer (19.8 ps) and one ``AND3x1`` (35.0 ps) from
the input, whose early budget of 0 counts from sign-off's reference
register ``g_column[3].u_logic/u_tx_buffer/g_entry[8].entry[119]`` at
338.0 ps, to a register clocked at 379.7 ps. Timing ECO 3 had seen +10 ps
or more there and added no buffer. Two ``openroad`` sessions on this
layout, with the ECO's libraries and both corners, each reading the SDC
once (scripts in the machine's scratch folder, not kept):

=======================================  ========================================  ========
order in the session                     reference register of core_clk's budgets  hold
=======================================  ========================================  ========
SDC, then SPEF (the ECO as it stood)     ``g_column[1].u_logic/u_rx_deliver/       +11.3 ps
                                         adp_rx_data[202]``
SPEF, then SDC (as sign-off reads them)  ``g_column[3].u_logic/u_rx_deliver/       -1.0 ps
                                         g_entry[1].entry[168]``
=======================================  ========================================  ========

``at_mean_arrival`` picks the register nearest the mean arrival from the
arrivals that the session has when the SDC is read; before the SPEF, they
are the placement estimates. The ECO now reads the SDC after the
parasitics (timing ECO 4).

Other figures: clock slew 46.2 ps, port register skew 41.7 ps, IR drop
1.88%, power 266.1 mW, cell area 12,680.1 um2 (sign-off 7: 12,638.3),
router and DRC violations 0, 787,031 vias. ``runs/signoff.csv`` was
written from this run and is written again by sign-off 9.
