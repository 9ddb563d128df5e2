holbaek_fec set-back 1
======================

The PHY ports stand on the partitions' pins, shape on shape, so their 2,068
nets have no wire (no parasitics in sign-off) and meet a partition pin with
no buffer (electrical). This trial set the partitions 2.16 um (eight rows)
back from the north edge, put each PHY port at the edge above its pin, and
let the stock flow buffer every port (``PARTITION_SETBACK=2.16
DONT_BUFFER_PORTS=0``, variant ``setback``, from the synthesized netlist of
holbaek_fec route 3 and the new grid, on 6 threads beside other runs).

The port buffering gave 2,119 input and 2,118 output buffers. Global
placement did not keep the PHY ports' buffers by their pins: of the 2,064
on PHY nets, 516 stood in the band above the partitions after placement,
and the rest went as far as the channel below the partitions
(y = 95.6 um), across the partitions, and none stayed in the band above
``u_module3``. The tree step added 8,833 hold buffers. Global route then
did not converge and stopped after 30 extra iterations (1 h 57 min):

::

   M2             1462653        683214           46.71%            17 /  0 / 157753
   M3             1958835        978771           49.97%             0 / 15 / 258410
   Total          8698860       2287772           26.30%            53 / 27 / 435259
   [ERROR GRT-0116] Global routing finished with congestion.

holbaek_fec global route 6, with the ports on the pins, had no overflow.
The set-back stays at 0 in the flow. A next attempt needs each PHY port's
buffer placed by script in the band at its port's x and fixed there before
global placement, and the congestion map of this run read before it; the
causes of the overflow away from the band were not looked at.
