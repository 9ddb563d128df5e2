holbaek_fec global route 1 and 2
================================

The top's first global route (after clock tree 1 with its bounded hold
repair) was stopped in its extra iterations with 239,226 overflows in its
congestion report after 15 of them. Binned by 40 um tiles, the worst lay in
the row of tiles at y = 200 um, over the partitions' north edge, and in the
east side of u_module3:

::

   (120, 200) 28263   (480, 200) 25002   (440, 200) 18169   (520, 200) 17412
   (280, 200) 17009   (600, 160) 16846   (600, 120) 15247   (80, 200) 14385

The PHY ports had been placed on M5 over the partitions' PHY pins, which the
partition's placer had put on M3. Under the partitions' obstructions only
M6 and M7 were left to join them. The ports now take the pin's own layer and
shape (``flow/holbaek_fec/pins.tcl``).

The second route, from a new pin placement, showed the same picture after 5
extra iterations (85,421 overflows against 84,954 for the first route at the
same point). Its gcells over the north edge had no capacity left, and the
nets in them were the PHY nets and the nets of the port buffers
(``phy_tx<m>_data``, ``phy_rx<m>_data`` and ``net<n>``): the flow buffers
every port, and a buffer for a port that sits on a partition pin can only
stand in the strip, so each PHY net ran down over the partition to its
buffer and back. The top now buffers no port (``DONT_BUFFER_PORTS``), and
the third route runs from a new global placement. Neither route was judged
for timing.

Global route 3
--------------

With no port buffers, the third route still overflowed over the partitions
(63,690 after 5 extra iterations, now in the row of tiles at y = 160 um), and
its nets were ``phy_rx<m>_data`` and hold buffers. Each of the 1,032
``phy_rx`` port nets had a hold buffer from the repair after the tree (of the
tree's 5,272), and 1,033 hold buffers stood in the channels above the strip.
The top's SDC counts the PHY inputs from ``at_mean_arrival rx_clk<m>``,
which finds no register of the top on that clock and falls back to the
ideal edge at the port, while the partition's views clock those inputs'
registers after the partition's own rx insertion of about 270 ps. The
inputs therefore read as hold misses of that size at the top. The PHY's
inputs must be referenced to the partition's internal mean arrival, as in
the partition's own SDC, before the top is routed again. The run was
stopped in its extra iterations.
