holbaek_fec global route 12 (the next build, to global route)
=============================================================

The top built from synthesis to global route with the rx chains' scan
inputs budgeted as sign-off budgets them (commit 041ac42), in a variant of
its own so that the layout of sign-off 4 stays in the build folder:
``make holbaek_fec-grt VARIANT=n1``, 4 threads to the tree, 8 for global
route. Detailed route and sign-off were not run.

The first try also put a buffer on each port that met logic without one,
in the hook after global route (11 ports). The next ``estimate_parasitics
-global_routing`` stopped with ``[ERROR EST-0104] inconsistent parasitics
state``, and again with an incremental route around the insertion. The port
buffers were taken out again (8baf4ac), and global route ran with the hook
of global route 11:

::

   clock: balance 3: strip registers 617.8 ps, partition registers 607.1 606.7 606.1 605.6 ps, gap -11.5 ps
   [INFO RSZ-0032] Inserted 13024 hold buffers.        (after the tree)
   [INFO RSZ-0094] Found 61 endpoints with setup violations.
   [INFO RSZ-0046] Found 2341 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 999 hold buffers.          (after global route)

The global-route step took 16 min 45 s on 8 threads, with no overflow. In a
separate session with global-route parasitics: setup -14.8 ps at SS
(-78.8 ps in all; ``g_column[0].u_logic/u_rx_deliver/read_pointer[1]``,
then ``u_module0/core_srst_n`` at -14.1 ps), hold +7.0 ps at SS and -4.1 ps
at FF (-6.9 ps in all). ``u_module0/scan_in[3]`` now holds +14.8 ps at FF
in the flow's view, which counts it as sign-off does (sign-off 4: -80.4 ps
at FF, -117.7 ps at SS), and the scan inputs of partitions 1 to 3 hold
+17.5 to +20.6 ps.
