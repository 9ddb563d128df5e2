holbaek_fec sign-off 6
======================

The first sign-off of the top with the clock structure of clock tree 8
(one trunk to four taps, each tap driving its partition and its strip
column), on the layout of timing ECO 2 (variant ``timing``: clock tree 8's
route ``tr``, the edge ECO, which passed it through, and the timing ECO
with the whole top routed again), with the partition of fec_module
sign-off 7:

::

   signoff run signoff/holbaek_fec.toml -D variant=timing -D partition_variant=eco \
       -D synthesized=build/holbaek_fec/results/asap7/holbaek_fec/tr -j 8 --record

It took 76 min 53 s beside the partition's route of clock tree 17 on 6
threads. Its last line:

::

   SIGNOFF FAIL holbaek_fec (not signed off): 24 passed; failed: routing, drc, lvs, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

What it shows against sign-off 5:

==============================  ============================  ==============================
figure                          sign-off 5                    sign-off 6
==============================  ============================  ==============================
setup, worst (SS)               -58.2 ps (``scan_out[15]``),  -54.5 ps (``scan_out[15]``, one
                                -35.4 ps inside (24           of 2,118 endpoints); every
                                endpoints)                    path inside meets
hold, worst (FF)                -29.6 ps, 271 endpoints       -2.0 ps, one endpoint
                                                              (``adp_tx0_valid`` to column
                                                              0's ``u_tx_buffer/in_valid``)
hold (TT)                       -10.1 ps                      +8.5 ps
slew and capacitance            4 pins over 320 ps            none (the stale pending row
                                                              failed the group)
port register skew (SS)         42.4 ps                       40.7 ps
clock slew                      45.7 ps                       46.5 ps
static IR drop, worst rail      1.89%                         1.88%
power at the workload           266.8 mW                      266.0 mW
standard-cell area              12,901.5 um2                  12,638.3 um2
==============================  ============================  ==============================

The routing, DRC and LVS failures all come from one fault of the timing
ECO stage:

- ``routing``: 52,620 markers of sign-off's own router check on the
  database, most of them corner spacing on M2 to M4 (603, 4,496 and 1,167
  in its first rules), with the note "no wire has a patch:
  extract_parasitics drops them, so write the database and the DEF before
  it". ``timing_eco.tcl`` wrote its database after its own extraction, so
  the router's patches were lost.
- ``drc``: 45,735 markers beyond a stock block's in the windows read
  (42,166 of them V1 enclosure by M2, 3,047 M3 corner spacing), the same
  missing patches in the stream.
- ``lvs`` and ``drc``, ``gds/wires``: 21 pieces of M2 of the database
  missing from the GDS, at wire ends such as ``( 539790 * ) ( 539793 * 0 )``,
  where KLayout's DEF reader joins a segment of 3 nm to the one before and
  ends the metal 6 nm short of the database's (24 such pieces at the top
  level of the stream, found by comparing the database's wire segments with
  the stream's top cell; none in the partition's stream).

The stage now writes its database before the extraction, and the final
report of every ECO variant writes each such wire end's extension as the
database has it before streaming (``flow/scripts/def_wire_ends.py``; 24
ends on this layout, after which the stream's top cell holds every wire
segment of the database). Timing ECO 2 was run again with both
(variant ``timing2``); its sign-off is holbaek_fec sign-off 7.

``runs/signoff.csv`` was renewed from this run (``--record``). The slack
and area figures do not depend on the patches.

Own checks on this run's netlist and extraction, flat across the
hierarchy: core_clk from 410.6 to 631.5 ps at SS (mean 580.4 ps), 104.5
ps of skew, against 600 and 100 ps; the latest sink is a decode buffer's
read clock in ``u_module0``, the earliest register-level sink column 2's
replay memory. rx_clk's latest sink 307.3 ps, skew 26.5 ps.
