fec_module global placement 1
=============================

First run of ``make fec_module-gpl`` on the full partition (RTL snapshot of
21:15, 48,172 instances after port buffering). Synthesis, floorplan and both
global placements took 11 min 15 s on 6 threads. The scan swap turned 6,029
flops into ``SDFH`` cells, and stitching built four chains:

::

   scan_stitch: chain 0 on core_clk, 1734 flops, ...
   scan_stitch: chain 1 on core_clk, 1734 flops, ...
   scan_stitch: chain 2 on core_clk, 1733 flops, ...
   scan_stitch: chain 3 on rx_clk, 827 flops, ...

The placement checks failed, as they should have:

::

   FAIL crossings_bounded: core_clk to rx_clk at u_rx_syndrome/beat_data[224]$_DFF_P_/SE has no maximum delay
   FAIL crossings_bounded: 6126 more endpoints between clocks have no maximum delay
   FAIL supply_connected: place5492/VSS is not on a GROUND net
   FAIL supply_connected: 5314 more supply pins are not connected

The first came from the flow's own constraint on ``scan_en``, which was timed
from ``core_clk`` into the ``rx_clk`` flops. The flow now gives the scan
controls an input delay on ``core_clk`` and bounds them with a maximum delay of
half a period into both domains. The second is real: ORFS connects supplies only
at the final report, so the port buffers and repair cells of global placement
had none. A ``global_connect`` now follows global placement, detailed placement
and the clock tree.

The first attempt at the scan swap inside the floorplan session showed that
OpenSTA turns an exception whose pins are deleted into one without ``-from`` or
``-to``, which covers every path (``set_false_path -hold`` and
``set_max_delay 1000`` appeared in the written SDC). The swap therefore runs in
a session of its own, with no SDC loaded, between the first floorplan step and
macro placement.

========================  ==========  ===========
check                     run 1       after fixes
========================  ==========  ===========
sdc_matches               pass        see run 2
unconstrained             pass
crossings_bounded         6,146 fail
macros_legal              pass
supply_connected          5,334 fail
========================  ==========  ===========
