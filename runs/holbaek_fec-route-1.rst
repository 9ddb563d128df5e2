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
