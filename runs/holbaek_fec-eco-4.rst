holbaek_fec timing ECO 4
========================

The timing ECO on the variant ``edge`` once more, as ``make signoff`` runs
it, with the stage reading the SDC after the parasitics, as sign-off does
(holbaek_fec sign-off 8 found the reference register of the port budgets
chosen before them). It ran as ``make holbaek_fec-timing-eco NUM_CORES=10
VARIANT=timing4``, beside the end of sign-off 8, and its folders were then
renamed to the variant ``timing`` (timing ECO 3's to ``timing_s8``).

With the SDC read after the SPEF, the stage's view before the repair is
setup +8.6 ps and hold -1.7 ps at FF (timing ECO 3: +0.7 ps), close to
sign-off 7's -2.0 ps on the same kind of layout. The repair:

::

   timing_eco: before
   worst slack max 8.6
   worst slack min -1.7
   [INFO RSZ-0046] Found 786 endpoints with hold violations.
       final |       0 |     718 |            0 |    +0.1% |  10.000 |   0.000 | g_column[1].u_logic/u_tx_frame/u_ram/u_macro/addr_in[2]
   [INFO RSZ-0032] Inserted 718 hold buffers.
   timing_eco: 2 drivers upsized and 1 buffered for slew, 0 pins left over the limit
   timing_eco: 809 cells added, 2 resized or moved, 67666 held in place; 1608 nets touched, 4 wires removed
   timing_eco: every signal net routed again from its guides (73176 wires removed)

The route from the guides took 62 min 13 s on 10 threads (peak 27.2 GB),
with markers after each pass of 25,425, 2,973, 1,815, 37, 7, 7 and 0.
After it, on the stage's own extraction:

::

   timing_eco: 0 violations after detailed route
   timing_eco: routed
   worst slack max 12.2
   worst slack min 3.3

No pin is over the slew limit, and ``def_wire_ends.py`` found no wire end
to extend. The make stage took 76 min 0 s. Its sign-offs are holbaek_fec sign-off 9,
stopped after its slack group, and sign-off 10.
