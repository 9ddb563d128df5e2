holbaek_fec global placement 1
==============================

First run of ``make holbaek_fec-gpl``, on the RTL snapshot of 22:42 and the
partition's views written from placement run 3 (``make fec_module-views``:
one LEF and three Liberty files, each in a session of its own, from the
partition SDC without a driver on its clocks). It took 12 min 30 s from
synthesis. The top has 61,187 cells after synthesis, against the estimate of
14,000, and 20,143 flops became scan flops:

::

   scan_stitch: chain 19 on apb_clk, 91 flops, ...
   scan_stitch: chain 16 on core_clk, 6684 flops, ...
   scan_stitch: chain 17 on core_clk, 6684 flops, ...
   scan_stitch: chain 18 on core_clk, 6684 flops, ...

The placement check failed on the partitions:

::

   FAIL macros_legal: u_module0 R0 at 2.448 100.464 outside the core
   FAIL macros_legal: u_module3 R0 at 388.800 100.464 outside the core

``place_macro`` moves a macro onto the track grid, and moved each partition
24 nm up, past the north edge of the core. The floorplan now puts the
partitions' origins on a 0.432 um grid in x (sites and tracks) and a 0.048 um
grid in y below the edge, so that the move leaves them inside. The other
checks passed, with 749 endpoints between clocks, all under a maximum delay.
