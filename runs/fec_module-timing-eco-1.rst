fec_module timing ECO 1
=======================

make signoff 4's partition failed sign-off on hold (-4.0 ps at FF, two PHY
inputs), on the slew of 13 scan enable pins of ``u_correct`` (0.332 ns
against 0.32) and on the clock slew at one synchronizer (76.8 ps against
60). This trial ran the top's timing ECO script on that partition's routed
database (variant ``eco``), in a scratch clone with f857854's stage less
its clock pin change, on 4 threads beside the top's detailed route and
timing ECO:

::

   make fec_module-timing-eco NUM_CORES=4

The stage's view, with the flow's SDC and the final report's extraction:

==========================  ==============  ==============
figure                      before          after repair
==========================  ==============  ==============
worst setup slack           +16.9 ps        +16.9 ps
worst hold slack            -2.6 ps         +10.0 ps
slew pins over the limit    13              0
==========================  ==============  ==============

- ``u_dispatch/u_request_sync/stage1`` moved from
  ``clknet_leaf_8_core_clk_regs`` (109.1 um from its buffer) to
  ``clknet_leaf_6_core_clk_regs`` (36.4 um).
- 185 hold buffers for 188 endpoints under the 10 ps margin.
- A first try upsized the 13 scan flops themselves (SDFHx1 to SDFHx2),
  since the script took the instance of each violating pin as its driver,
  and left all 13 pins over the limit. The script now upsizes the driver
  of a load pin's net: one buffer, ``place5222``, BUFx5 to BUFx8.
- A first try stopped at the repair with ``EST-0104 inconsistent
  parasitics state``, since the moved clock pin left the extraction out of
  step with the nets. The stage now reads the extraction again after a
  move.

The whole partition was then routed again from its guides, in 100 minutes
(passes 15,744, 2,067, 1,165, 42, 10, 4, then 1 marker to the 20th). The
one marker was the stock route's, an M5 spacing between the ``core_clk``
pin and the wire of ``dec_data[156]`` on the next track, and the stage
stopped on it (``detailed route left 1 violations``) without writing its
database. So nothing after the route was measured, and no sign-off ran.

The pin's net carries the tree's double spacing rule, and the pin is 0.4 um
long, so a wire along the next track cannot keep that spacing. The stage
now takes the rule off the net from the clock pin to the tree's first
buffer before the route. That change has not run to the end of a route.
