holbaek_fec clock tree 7
========================

Tree steps and global routes on copies of the placement of global route 9
(``3_place.odb`` of the top's rebuild with the mended band,
holbaek_fec global route 9), each as a variant of its own on 3 or 4 threads:
``make -C $FLOW_HOME ... FLOW_VARIANT=<v> do-4_1_cts do-4_cts do-5_1_grt``.
The figures come from a separate session on each ``5_1_grt.odb`` with
global-route parasitics (``estimate_parasitics -global_routing``), at SS for
setup and arrivals and at FF for hold unless named.

What global route 9 showed
--------------------------

- The flow's early budget of ``core_rst_n`` counted from the ideal clock
  edge, not from the mean arrival that the SDC names: ``set_input_delay
  -max 0 -clock core_clk -add_delay``, set after the early budget without
  ``-reference_pin``, took the pin off it too (OpenSTA keeps one input delay
  for a port and clock edge; the written ``4_cts.sdc`` had one line without
  the pin). The removal check at ``u_reset/u_core_sync/stage1`` then asked
  for about 500 ps of delay at FF; hold repair put 18 buffers there, stopped
  (RSZ-0064) and left the rest: hold -110.2 ps at FF.
- The port ``core_clk`` drove the trunk's root beside it and the tree
  builder's root of the strip 135 um away, and reached the trunk's root
  90 ps after the edge at SS.
- The trunk's nets ran on M2 to M4 (the routed DEF of route 4: the channel
  segments on M4), against the tree step's estimate on M7; the partitions'
  pins came at 456 to 462 ps.
- The tree builder had hung three leaves of the strip's west half
  (``clkbuf_leaf_28``, ``_30``, ``_47`` of the register tree, x 174 to
  204 um) on an east node (``clkbuf_2_3_0_core_clk_regs``, x 392 um) through
  a repair buffer, and the replay memory of column 1 on the same node. Its
  registers came 140 ps after the mean at SS and held the worst hold misses
  at FF (``u_rx_deliver`` pointers, -53.6 ps in v2) and the setup misses at
  ``wd_in`` of column 1.

Variants
--------

- v2: the flow's SDC keeping the reference pin on both budgets of the two
  resets, and the strip's root moved from the port to a buffer of its own
  beside the trunk's root (``trunk_tap``).
- v2m5: the tree of v2, routed with clock nets on M5 to M7
  (``set_routing_layers -clock M5-M7`` before global route).
- v3: v2 with the leaves moved back to their nearest node of the same tree
  and level (``clock::reparent_leaves``, 6 leaves), routed as v2m5.
- v4: v3 with the replay memories' clock buffers one level lower
  (``MACRO_CLOCK_LEVELS=1``). Hold repair stopped at the buffer limit
  (RSZ-0060) after 13,560 buffers, and the run was stopped.
- v3r: v3's tree with the stock repair after global route
  (``SKIP_INCREMENTAL_REPAIR=0``). Its hold repair had 5,330 endpoints under
  the 10 ps margin and took 260 iterations (965 buffers) in 7 minutes; it
  was stopped.

=================================  =============  ===========  ===========  ===========
figure                             route 9        v2           v2m5         v3
=================================  =============  ===========  ===========  ===========
port to the trunk's root           90.0 ps        49.8 ps      n/a          n/a
partitions' core_clk pins          456 to 462 ps  427 to 433   404 to 405   402 to 405
strip registers' mean              724.3 ps       703.2 ps     677.8 ps     679.2 ps
core_clk registers, earliest       n/a            629.2 ps     610.4 ps     613.6 ps
core_clk registers, latest         n/a            824.1 ps     761.3 ps     750.7 ps
hold buffers after the tree        12,595         12,703       12,703       12,542
setup, worst                       -93.1 ps       -80.4 ps     -81.2 ps     -83.2 ps
setup, total negative              -12,327 ps     -10,754 ps   -3,362 ps    -468 ps
hold at SS                         -30.1 ps       -3.8 ps      +6.3 ps      -0.4 ps
hold at FF                         -110.2 ps      -53.6 ps     -13.7 ps     -31.6 ps
hold at FF, total negative         -25,867 ps     -30,354 ps   -5,938 ps    -16,151 ps
overflow                           0              0            0            0
=================================  =============  ===========  ===========  ===========

M2 and M3 usage went from 25.38% and 25.39% (v2) to 25.70% and 26.38%
(v2m5). In v3 the worst hold at FF moved to the replay memory of column 0
(``wd_in``, -31.6 ps): its clock buffer hangs on ``clknet_1_0_1`` of the
register tree, whose driver stands 183 um away at x 210 um, and the wire to
it takes 119 ps at FF. The worst setup in v2m5 and v3 is ``core_srst_n`` of
partitions 0 and 1 (-81.2 and -83.2 ps): ``u_reset/reset_pipe[1]``, on a
late leaf at 724 ps, drives the four partitions and the strip's gate
enables through 340 ps of buffers, against the partitions' pins at 404 ps
and the 231.8 ps setup that their views give at that pin. In the copies of
``3_place.odb`` the placement's SDC still held the old ``set_max_delay``
on ``core_rst_n``, which the flow no longer sets; the -50.2 ps at
``u_reset/reset_pipe[0]`` in v3 comes from it.

Taken into the flow
-------------------

The SDC fix, the strip's own buffer, the leaves' move
(``flow/lib/clock.tcl``, ``flow/holbaek_fec/clock.tcl``) and
``MIN_CLK_ROUTING_LAYER = M5`` (``flow/holbaek_fec/config.mk``). The memories
stay two levels above the leaf, and the stock repair after global route
stays off.
