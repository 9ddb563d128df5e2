fec_module hold cells 1
=======================

The partition's utilization (56.56% on its final layout, against 54% and
the own check's window of 52 to 56%) is over because of its 6,257 hold
buffers, most of which delay the PHY inputs by the partition's own clock
insertion for the top. The flow repairs hold with ``BUFx2`` cells, since the
platform's delay cells (``HB1xp67`` to ``HB4xp67``) are barred with the
other ``*xp*`` cells in ``DONT_USE_CELLS``.

Trial: the tree step and global route of the partition again from the
placed database of fec_module sign-off 6 (variant ``hb``, 4 threads), with
every ``*xp*`` cell still barred but the four delay cells:

::

   DONT_USE_CELLS=*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75_ASAP7*
                  AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* SDF* ICG* DFFHQx4_ASAP7*

=====================================  ==================  ==================
after the tree step                    stock list (base)   delay cells (hb)
=====================================  ==================  ==================
hold buffers inserted                  6,099               1,981
hold cells in the database             5,917 BUFx2         1,837 HB4xp67
their area                             431.6 um2           187.6 um2
area added by the repair               +5.4%               +2.4%
hold after repair (its 10 ps margin)   +8.0 ps             +8.0 ps
=====================================  ==================  ==================

Global route of the trial had no overflow (M2 47.18%, M3 43.62%). With
global-route parasitics: setup +28.3 ps at SS (base +41.9 ps), hold
+8.1 ps at FF (base +8.0 ps).

244 um2 less is 1.6 points of the 15,454 um2 core, which would put the
final layout near 55.0%. The trial was not routed in detail. The setup
ECO, which swaps ``BUFx2`` hold buffers to LVT, would need the delay cells'
LVT twins, and the top was being built on the current partition, so the
flow keeps the stock list for now. The own hold-buffer check counts
``HB`` cells as hold buffers already.
