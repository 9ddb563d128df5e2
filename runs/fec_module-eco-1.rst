fec_module IR ECO 1
===================

Static IR drop was the one group that fec_module sign-off 2 failed: 1.08% on
VDD and 0.86% on VSS against the partition's 0.8% share. The worst nodes are
the supply pins of the decode buffer macros' clock buffers
(``clkbuf_macro_0`` to ``_7``, ``BUFx24``, about 26 uW each), two to a
macro, in the sign-off run's ``ir/VDD.voltage.csv``:

::

   clkbuf_macro_3,VDD,M1,42.7140,90.4500,0.692468     (1.08%)
   clkbuf_macro_5,VDD,M1,74.8980,90.4500,0.692866     (1.02%)
   clkbuf_macro_1,VDD,M1,10.5300,90.4500,0.693148     (0.98%)
   clkbuf_macro_7,VDD,M1,107.0820,90.4500,0.694076    (0.85%)

Each pair stands at the end of its rows, 2 um left of the macro's clock
pins and beside its halo, where the core grid's M5 straps (5.4 um pitch)
are cut. The nearest full-height strap is 2.3 to 3.5 um away, and the rail
voltage falls from 0.6984 V at x = 36 um to 0.6925 V at the buffers
(42.7 um): the rails are 18 nm wide on M1 and M2.

ECO tried
---------

A script in the stock flow's fill step moved each of the eight buffers onto
the nearest full-height M5 VDD strap (3.1 to 3.6 um to the left), legalized
the cells it overlapped, destroyed the wires of the 188 nets of every moved
cell and routed again (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``, 4 threads, beside the top's
detailed route on 12).

The incremental global route on a database read from disk has no routing of
its own, so it gave every net a guide (460,648 guides), and the detailed
router routed the whole partition again: 1,134 violations after its first
pass (32 min 34 s), 652 after the second (30 min 22 s), 641 after the third
(14 min 38 s). The first route of the partition had 13,562, 1,721 and 1,105
after the same passes on 8 threads. It was stopped there; the partition's
final files are those of fec_module route 2, and the script and its hook
were taken out of the flow.

Next
----

The buffers' place is decided in ``clock::attach_macros``, which puts each
one 2 um left of the macro's clock pin. Placing it on the nearest strap
there fixes the drop in the flow itself, at the cost of a new tree, route
and views for the partition. An ECO on the routed database needs guides for
the touched nets only.
