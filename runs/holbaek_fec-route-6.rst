holbaek_fec global route 10
===========================

The top built again from synthesis with the flow of holbaek_fec clock tree 7
(the reset budgets with their reference pin, the strip's own port buffer,
the leaves moved to their nearest node, clock nets on M5 to M7), and with
the electrical repair after global route (``flow/holbaek_fec/global_route.tcl``):
``make holbaek_fec-cts NUM_CORES=4``, then ``make holbaek_fec-grt
NUM_CORES=5``, while the release run of ``make signoff`` had the machine's
other cores.

::

   clock: 6 leaves moved to a nearer node, 0 repair buffers removed
   clock: wire9244/A moved from core_clk to trunk_tap
   clock: balance 3: strip registers 613.9 ps, partition registers 607.1 606.7 606.1 605.6 ps, gap -7.6 ps
   [INFO RSZ-0032] Inserted 12541 hold buffers.
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 32 nets.

Setup repair after the tree started at -167.0 ps (53 endpoints, the gate
enables of column 2's transmit buffer and ``core_srst_n`` of the partitions)
and stopped at -49.1 ps (RSZ-0062). Hold repair reached its 10 ps margin with
12,541 buffers. Global route had no overflow (M2 25.63%, M3 26.33%, M6
3.99%, M7 0.13%); the electrical repair and its incremental route took
under a minute.

With global-route parasitics in a separate session:

=============================  ===================  ===================
figure                         global route 9       global route 10
=============================  ===================  ===================
partitions' core_clk pins, SS  456 to 462 ps        402 to 403 ps
strip registers' mean, SS      724.3 ps             679.2 ps
core_clk registers, SS         n/a                  613.8 to 750.9 ps
setup, worst                   -93.1 ps             -79.4 ps
setup, total negative          -12,327 ps           -355 ps
hold at SS                     -30.1 ps             -21.5 ps
hold at FF                     -110.2 ps            -32.8 ps
hold at FF, total negative     -25,867 ps           -19,812 ps
removal, core_rst_n, FF        -110.2 ps            +75.1 ps
=============================  ===================  ===================

The worst setup is ``core_srst_n`` of partitions 0 and 1 (-79.4, -76.5 ps):
``u_reset/reset_pipe[1]`` on a leaf at 730 ps, then 340 ps of buffers
across the strip (one BUFx12f stage takes 162.5 ps), against the
partitions' pins at 402 ps and the 231.8 ps of setup that their views give
at that pin. The worst hold at FF is the replay memory of column 0
(``wd_in``, -32.8 ps), whose clock buffer hangs on a node 183 um away; at
SS it is ``u_module0/scan_in[0]`` (-21.5 ps).

Global route 11: repair with global-route parasitics
----------------------------------------------------

The same tree step (``4_cts.odb`` of global route 10, copied to variant
``g10r``) routed again, with setup and hold repair to a margin of 0 in the
hook after global route: ``make -C $FLOW_HOME ... FLOW_VARIANT=g10r
NUM_CORES=5 do-5_1_grt`` with the hook that ``flow/holbaek_fec/global_route.tcl``
now holds (its commands unchanged). The step took 31 min 46 s, 23 min of it
in the repair:

::

   setup:  -79.369 ps (19 endpoints) -> final -19.406 ps (2 endpoints), 5 buffers removed, 7 resized, 3 inserted
   [INFO RSZ-0046] Found 2588 endpoints with hold violations.
   hold:   -32.779 ps (-20,000.7 ps in all) -> final -1.346 ps
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 1984 hold buffers.

In a separate session with global-route parasitics: setup -19.5 ps at SS
(-168 ps in all; ``core_srst_n`` of partitions 0 and 1, then ``wd_in`` of
column 0's replay memory), hold +6.7 ps at SS and -1.2 ps at FF (-2.8 ps in
all, ``g_column[0].u_logic/u_rx_deliver/fifo_count[1]``). The incremental
route after the repair printed no congestion table. Its database took the
place of global route 10's in the top's build folder (``5_1_grt.odb``,
``5_1_grt.sdc``, ``route.guide`` and the step's log), and detailed route
started from it on 10 threads (``make holbaek_fec-final NUM_CORES=10``).
