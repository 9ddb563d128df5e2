holbaek_fec detailed route 2 and final
======================================

The top from global route 6 (clock tree 4, ``runs/holbaek_fec-cts-3.rst``),
with its pins two tracks apart, ``make holbaek_fec-route`` and then the
final report and stream (``do-finish do-gds``), 12 threads with only
3-thread tree trials beside it.

Detailed route
--------------

Seven passes in 1 h 38 min (peak 24.8 GB), against 64 passes and 2 h 15 min
in detailed route 1:

::

   violations after each pass: 25492. 3044. 1796. 43. 20. 20. 0.
   route: 2068 nets of a port on a partition pin got a wire inside their overlap

The two M4 markers at the ``core_clk`` port of detailed route 1 did not
come back. The hook ``flow/holbaek_fec/route.tcl`` gave the 2,068 nets of a
port on a partition pin one wire segment each inside the overlap of the two
shapes (``flow/lib/abutment.tcl``), and the stock flow's unrouted-net check
then passed.

Final report
------------

The first final report stopped at extraction, on those wires:

::

   [INFO RCX-0029] Defined extraction corner X
   [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
   Error: final_report.tcl, 61 ODB-0420

``flow/holbaek_fec/final.tcl`` now takes the 2,068 wires off before the
database is written, and the second final report ran in 9 min 20 s
(73,400 nets extracted). The stream (``6_final.gds``, with the partition's
GDS merged) took 33 s. The flow's own drop analysis, with every M9 strap
fed, read 2.37% (VDD) and 1.92% (VSS) at 0.63 V; sign-off's, from the bump
sites, is in holbaek_fec sign-off 1.

Layout checks on ``6_final.odb`` (``make layout-checks LEVEL=holbaek_fec``):

::

   PASS channels: u_module0 to u_module1: 10.368 um, 108.000 um facing, limit 12.0 um
   PASS slvt_share: 0 of 69085 standard cells are SLVT, 0.00% (by suffix: L 30675, R 38410), limit 25.0%
   PASS hold_buffers: 11738 hold buffers, 855.70 um2 of 12583.0 um2 standard-cell area without fillers, decaps and taps, 6.800%, limit under 10.0% (11738 BUFx2_ASAP7_75t_R)

Scan shift on the final databases of both levels (``make scan-shift
LEVEL=holbaek_fec``, 362 s): all 20 chains return the pattern after their
traced length (6,684 flops on chains 16 to 18, 91 on chain 19, the
partitions' chains on 0 to 15).

The layout picture ``doc/images/holbaek_fec_route.png`` is drawn from
``6_final.odb`` by ``make pictures-final``.
