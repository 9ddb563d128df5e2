holbaek_fec clock tree 5 and global route 7
===========================================

The top from a new synthesis (one reset pipeline, the replay address from
``issue_seq``), with the views of the rebuilt partition written from its
tree-stage database (``make fec_module-views VIEW_ODB=.../4_cts.odb``:
core_clk arrival inside the partition 275.2 ps at SS and 183.9 ps at FF),
``make holbaek_fec-grt NUM_CORES=6``, 25 min from synthesis to global route.
Changes against tree 4:

- clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), where the
  router had put every clock net of trees 2 and 4, in place of M7;
- the removal of ``apb_rst_n`` timed in the flow from the mean ``apb_clk``
  arrival, as the shift mode does (sign-off 2: -53.0 ps in shift);
- hold repair allowed 20% of the instances in buffers, from 15%.

Tree and balance
----------------

::

   clock: trunk of 17 buffers from core_clk (0.0 67.9) through the channel at 96.3
   clock: balance 0: strip registers 630.5 ps, partition registers 733.0 732.3 731.4 730.6 ps, gap 101.3 ps
   clock: balance 4: strip registers 723.5 ps, partition registers 731.3 730.6 729.7 728.9 ps, gap 6.6 ps
   clock: core_clk at slow: 1066 ungated registers at 770.1 ps, 90 gates from -80.2 to +2.3 ps
   clock: core_clk at fast: 1066 ungated registers at 504.7 ps, 90 gates from -63.4 to -25.2 ps

The trunk to ``u_module3/core_clk`` takes 455.0 ps at SS with global-route
parasitics (early derate): 43.5 ps from the port's driving cell into the
``BUFx24`` root, 41.7 ps in the root, three stages of 104 um along the
channel at 56 to 60 ps each, and 46 to 49 ps in each of the later stages.
With the partition's 275 ps inside, the partitions' registers are the late
side, and the strip gets four ``BUFx4`` at its root. The strip's own tree
runs through two buffers that placement's repair put on the port's long net
(``wire9165``, ``wire9164``, 79 ps at SS) and, on its ungated branches, up
to six of the tree builder's delay buffers (``delaybuf_*``, 25 to 30 ps
each), which match the branches behind the 90 clock gates, where each gate
drives three levels of its own.

Repair
------

Setup repair after the tree ended at -23.0 ps (two endpoints, the last
``u_module0/core_srst_n``, the partition's reset from the strip's one reset
pipeline). Hold repair began at 4,861 endpoints (-213.0 ps at
``u_reset/u_apb_sync/stage1``, now timed) and stopped after 7,200 passes
with 422 buffers:

::

   final |       0 |     422 |            0 |    +1.1% | -96.224 | -52088.672 | g_column[2].u_logic/u_tx_buffer/in_data[125]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Tree 4 had stopped at its allowance after 9,841 buffers, at -28.5 ps.

Global route 7
--------------

No overflow (884,072 um of wire, M6 3.29% and M7 0.99% used). With
global-route parasitics in a separate session: setup -76.5 ps at SS
(-9.8 ns in all), hold -106.3 ps at SS and -115.2 ps at FF (-63.2 ns at FF).

- Setup: the replay memory of column 0 (``u_tx_frame/u_ram/u_macro/wd_in``,
  -76.5 to -64.5 ps) and its ``memory_data`` registers (-72.3 ps). The
  memory's clock pin hangs two tree levels above the leaf.
- Hold at FF: the error counters' ``high_next`` registers in
  ``u_registers`` (-115.2 ps) and the adapter's transmit inputs
  (``u_tx_buffer/in_data``, -81 ps). On ``in_data[125]`` the launch
  reference that ``at_mean_arrival`` picks (``u_rx_deliver`` entry 3 of
  column 1) is clocked at 786.9 ps at SS and 429.0 ps at FF, and the
  capture register, behind ``u_in_gate`` and three levels below it, at
  747.2 ps at SS and 529.2 ps at FF: the branches meet at SS and part by
  100 ps at FF, where the ungated path's long wires and the gated path's
  cells scale apart.

Against global route 6 (tree 4): setup -76.5 against -83.1 ps, hold
-115.2 against -73.3 ps, since this hold repair stopped early. What the
next tree needs
follows from the figures above: a faster trunk (about 455 ps now, for
580 um), the gate branches balanced at the fast corner as well as at the
slow one, and fewer levels below the gates.
