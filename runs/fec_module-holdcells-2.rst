fec_module hold cells 2
=======================

The partition was rebuilt with the platform's delay cells allowed for hold
repair (``HB1xp67`` to ``HB4xp67``; every other ``*xp*`` cell still barred)
and with its PHY inputs' early budget counted from the rx_clk edge at the
pin in sign-off too. The first build routed clean and, by the own layout
check, reached the utilization target:

::

   PASS utilization: 54.76% (7456.1 um2 cells, 71.0 um2 taps, 936.3 um2 macros over 15454.3 um2 of core ...)
   PASS hold_buffers: 1748 hold buffers, 178.33 um2 of 7456.1 um2 standard-cell area ..., 2.392%, limit under 8.0%

Its sign-off failed the ``sdc`` check, and the top's global route on its
views failed setup at every PHY input (-152.1 ps at
``u_module3/phy_rx_data[40]``):

::

   fail input_delay/func: phy_rx_data[0], phy_rx_data[100], phy_rx_data[101] and 255 more:
        [-0.251, 0.09897] ns against the mean clock arrival at SS (min at most 0, max at least 0.35)

The early budget, written from the pin with ``-add_delay``, had taken the
late one off the mean arrival too, since OpenSTA keeps one reference pin
for a port and clock edge. The flow had therefore allowed the PHY inputs
251 ps more than the budget, and the hold cells used it: with both budgets
as written the layout missed setup by 174.2 ps at SS (``signoff run --only
slack``, 238 endpoints). The budgets now share the mean arrival's reference,
the early one set to minus the mean arrival, so that it counts from the pin.

Rebuilt with that SDC (tree step and global route, twice: with the macros'
clock pins one and two levels above their registers), the hold repair
stopped short at the PHY inputs, within their setup window:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       0 |       0 |            0 |    +0.1% | -35.368 | -3749.758 | u_rx_syndrome/beat_data[176]$_DFF_P_/D

The second build then stopped in global route with ``GRT-0183`` (heap
underflow during 3D maze routing, net ``u_rx_reset_sync/net7319``). The
delay cells' delay grows more from FF to SS than a ``BUFx2`` chain's, so a
chain long enough for hold at FF leaves too little of the setup window at
SS. The layout of fec_module sign-off 6, repaired with ``BUFx2``, passes
the slack check with the corrected budgets (``signoff run --only slack``:
48 of 48 items passed), so the partition keeps ``BUFx2`` for hold and its
utilization of 56.56% stays open, as does a shorter rx tree, which would
narrow the padding.
