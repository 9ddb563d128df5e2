holbaek_fec timing ECO 3
========================

The timing ECO (``make holbaek_fec-timing-eco NUM_CORES=10``) again on the
variant ``edge`` (clock tree 8's routed layout after the edge ECO, which
found no marker), as ``make signoff`` runs it, with one change to the
stage: a hold margin of 10 ps in place of 5. In holbaek_fec sign-off 7,
the layout of timing ECO 2 missed hold by 2.0 ps at FF at one endpoint
(``adp_tx0_valid`` to column 0's ``u_tx_buffer/in_valid``), where the
stage's own extraction after its route had read +1.4 ps: the two
extractions differ there by 3.4 ps, more than the 5 ps margin left after
the route moved the path.

The stage's view before the repair is that of timing ECO 2: setup +8.6 ps,
hold +0.7 ps, the same three slew pins in ``u_tx_frame``. The repair:

::

   [INFO RSZ-0046] Found 593 endpoints with hold violations.
       final |       0 |     564 |            0 |    +0.1% |  10.000 |   0.000 | g_column[1].u_logic/u_tx_frame/u_ram/u_macro/addr_in[2]
   [INFO RSZ-0032] Inserted 564 hold buffers.
   [INFO RSZ-0098] No setup violations found
   timing_eco: 2 drivers upsized and 1 buffered for slew, 0 pins left over the limit
   timing_eco: 616 cells added, 2 resized or moved, 67666 held in place; 1222 nets touched, 4 wires removed
   timing_eco: every signal net routed again from its guides (73369 wires removed)

With the 5 ps margin the repair had needed 41 buffers; with 10 ps it takes
564, most of them on the ``u_tx_frame`` capture and scan inputs of the
strip and the replay memories' inputs (+0.1% of the area). The legalizer
moved the 618 new and resized cells by 12.7 um at most, and held the rest.

The route of the whole top from its guides took 63 min 10 s on 10 threads
(peak 27.0 GB), with markers after each pass of 25,433, 3,011, 1,678, 49,
1, 1 and 0 (timing ECO 2: 25,566, 3,071, 1,832, 33, 4, 4, 0). After the
route, on the stage's own extraction:

::

   timing_eco: 0 violations after detailed route
   timing_eco: routed
   worst slack max 5.5
   worst slack min 4.7

No pin is over the slew limit. ``flow/scripts/def_wire_ends.py`` found no
wire end to extend in this layout's DEF (24 in timing ECO 2's). The whole
make stage, with its final report and stream, took 78 min 7 s. The result
is the variant ``timing``; the layout of timing ECO 2 is kept in this
machine's build as ``timing_s7``. Its sign-off is holbaek_fec sign-off 8.
