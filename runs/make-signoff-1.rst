make signoff 1 (clean checkout of 7627952)
==========================================

The first run of ``make signoff`` from a clean checkout: ``git clone`` of
main at 7627952 into a folder of its own with an empty build folder, then
``time make signoff NUM_CORES=10``, started at 09:39 on a machine that also
ran the experiments of holbaek_fec clock tree 7 and global route 10 on up to
7 further threads.

It ran 2 h 53 min (10,381 s) and stopped at the top's edge ECO:

::

   Error: edge_eco.tcl, 43 invoked "return" outside of a proc.
   make[1]: *** [Makefile:154: holbaek_fec-edge-eco] Error 1
   make: *** [Makefile:246: signoff] Error 1
   real    173m1.763s

The top's detailed route had left no marker at the north edge, and the
script's pass-through for that case ended with a ``return`` at the top
level of the session, which is an error there. That path had not run
before: detailed route 3, the only route that the ECO had met, left 8
markers. The script now ends that case with ``exit 0``; run by hand on this
run's routed database it wrote the database unchanged (exit status 0).

What the run did before it stopped, from its logs:

==================================  ======================================
step                                result
==================================  ======================================
fec_module to its final report      8 threads; detailed route 38 min 4 s
fec_module ECO and views            ran (their logs not read further)
fec_module sign-off, -j 10          ``SIGNOFF PASS fec_module: 27 passed``
                                    (the figures of fec_module sign-off 6:
                                    7,734.2 um2 of cells, 56.56% utilization)
holbaek_fec to its final report     10 threads; placement 6 min 6 s, tree
                                    6 min 23 s, global route 4 min 5 s,
                                    detailed route 1 h 11 min 50 s with 0
                                    violations, final report 7 min 50 s,
                                    GDS written
holbaek_fec edge ECO                stopped (above)
holbaek_fec sign-off, own checks    not run
==================================  ======================================

So the partition is built and signed off from a clean checkout, and the
top (the flow of 7627952, before holbaek_fec clock tree 7) is built to its
GDS with a clean detailed route, but ``make signoff`` has not yet run to
its end. The sign-off of the top and the project's own checks of this run
were not run.
