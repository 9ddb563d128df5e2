make signoff 5 (clean checkout of a4d7ed1, stopped)
===================================================

``git clone`` of main at a4d7ed1 into ``/var/cache/holbaek/ms5``, with an
empty build folder, then ``time make signoff``, started at 21:51 on
28 December. Against make signoff 4 the flow had the partition's timing ECO
stage, and the partition's pin placement kept the bottom-edge tracks within
0.1 um of ``core_clk`` free. make signoff 4's router had left its one marker
there, between the clock pin, whose net carries the tree's double spacing,
and ``dec_data[156]`` one M5 track away.

Result
------

The run reproduced make signoff 4 stage by stage up to the pin placement.
The sha1 of every database through ``3_1_place_gp_skip_io`` equals make
signoff 4's (``6a9f68c76e3fd35bffe5`` at the last). The pin placement then
moved ``dec_data[156]`` from x 74.076 to 74.172 um, three tracks from the
clock pin, and one other pin with it. A trial of that step alone on make
signoff 4's database gave the same placement (``fb2e60dd1f06fb3ccd20``).

The partition's global route stopped in its hold repair, 17 minutes into
the run, and ``make signoff`` ended with status 2:

.. code-block:: text

   [INFO RSZ-0046] Found 352 endpoints with hold violations.
          70 |       0 |     159 |            0 |    +0.1% | -20.999 | -89.317 | u_rx_syndrome/holding_syndromes[179]$_DFF_P_/SI
   [ERROR GRT-0183] Net u_rx_syndrome/_0347_: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

``u_rx_syndrome/_0347_`` is a scan net, from the ``QN`` of
``holding_syndromes[207]`` to the ``SI`` of ``holding_syndromes[29]`` and an
inverter. It carries no non-default rule. The error comes from the global
router's incremental maze routing after a hold buffer was inserted, and the
run repeats it exactly at the same thread count.

Follow-up
---------

The pin change was taken back (commit ee68e56). The marker beside the clock
pin is left to the partition's timing ECO, which takes the tree's spacing
rule off the clock pin's net before its whole route. With the technology's
own spacing of 0.024 um the two pins do not conflict, as sign-off's routing
and DRC checks had found on make signoff 4's layout. make signoff 6 runs
that flow.
