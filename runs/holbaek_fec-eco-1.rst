holbaek_fec timing ECO 1
========================

holbaek_fec sign-off 5 read hold at FF 29.6 ps short at 271 endpoints, 236
of them at the ``tx_data`` pins of ``u_module1`` and ``u_module0``, where the
flow's repair after global route had read -0.4 ps with global-route
parasitics. Setup missed by 35.4 ps at column 0's transmit buffer gate
enables. The last repair must therefore see the routed wires. The new stage
``make holbaek_fec-timing-eco`` (``flow/holbaek_fec/timing_eco.tcl``) reads
the routed top of the edge ECO, loads the final report's extraction at both
corners, repairs hold (5 ps margin) and then setup without pin swaps,
legalizes only the new and resized cells around the locked rest, takes the
wires off every net whose pins changed or moved, and routes them again,
then extracts the patched layout and writes the variant ``timing``.

The first runs were on the layout of sign-off 5 (8 threads):

===  ==========================================================  ==========================
run  what happened                                               change that followed
===  ==========================================================  ==========================
1    ``repair_design`` after the timing repair stopped with      repair before the
     ``RSZ-0074 Failed to build tree from global routes for      router's incremental mode
     pin 'load_slew2834/Y'``                                     
2    the same stop outside the incremental mode                  placement estimates set
                                                                 before the SPEF is read
3    the same stop                                               ``repair_design`` left out
4    repair done, detailed route killed for memory at 70% of     not run beside another
     its first pass (26 GB, 755 markers so far), while the       large job
     partition's detailed route (17 GB) ran beside it            
5    the slew pins' drivers upsized in the script (4, none       stopped by hand to give
     left), 8 wires removed; the detailed route's first pass     the machine to the route
     took 23 min and left 971 markers, its second ran more       of clock tree 8
     than 25 min                                                 
===  ==========================================================  ==========================

The flow's view of the layout of sign-off 5 before and after the repair in
run 4, from the final report's extraction:

=======================  ===========  ============
figure                   before       repaired
=======================  ===========  ============
setup WNS at SS          -35.4 ps     +0.6 ps
setup TNS                -339.2 ps    0
hold WNS                 -25.7 ps     -2.4 ps
hold TNS                 -3,491 ps    -4.1 ps
hold endpoints           416          n/a
slew pins over 320 ps    4            4
=======================  ===========  ============

Sign-off itself read -35.4 ps of setup and -29.6 ps of hold at FF on that
layout, so the flow's extraction agrees with it on setup and reads hold
about 4 ps better, which the 5 ps margin covers. The repair added 451
cells and resized 11 (5 up, 6 to LVT). In run 5 the drivers of the four
slew pins in column 3's ``u_tx_frame`` went one size up (for example
``_2019_`` from ``INVx1`` to ``INVx2``), which left no pin over the limit in
the flow's view. The router's first pass over the whole die, 23 minutes
with 26 GB on 8 threads, is most of the stage's time, and a stage run
takes longer than planned. Its detailed route has not yet completed on any
layout, and no sign-off has judged a layout of this stage.
