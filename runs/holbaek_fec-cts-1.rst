holbaek_fec clock tree 1
========================

The top's first tree was built by the tree builder from the placed top, with
the partitions' timing views written from the partition's globally routed
database (their ``max_clock_tree_path`` carries the partition's insertion
delay) and the replay memories' clock pins taken off and given buffers of
their own afterwards. Hold repair then stopped the stage:

::

   [INFO RSZ-0046] Found 45145 endpoints with hold violations.
       final |  3 | 13954 |  0 | +1.1% | -131.132 | -156150.891 | g_column[1].u_logic/u_tx_buffer/in_data[198]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 13954 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree was rebuilt in a session of its own without repair and read at SS
with placement parasitics:

=====================================  ==============
sinks                                  latency at SS
=====================================  ==============
partition clock pins (``core_clk``)    375 to 405 ps
partition registers (pin + 146..350)   about 520 to 755 ps
top clock gates                        600 to 750 ps
top registers                          750 to 950 ps
replay memory clock pins               783 to 873 ps
=====================================  ==============

The tree builder puts the partition pins and the top's clock gates on one
tree and balances the partitions' insertion delay against the clock gates'
pins, not against the registers behind them. A register of the strip is
therefore clocked about 130 ps after a partition register on average, and
up to 950 ps from the clock port against the limit of 600 ps. Every path out
of a partition into the strip (``dec_*`` and ``hdr_*`` of four partitions)
then needs about 200 ps of hold delay, which is where the buffers ran out.
The worst register path shows 17 delay buffers ahead of the clock gate:

::

   clkbuf_0_core_clk (BUFx24)        1177.0
   delaybuf_69 ... delaybuf_58       1297.4 .. 1657.9
   g_entry[5].u_gate/u_icg/GCLK      1725.2
   g_entry[5].entry[34]/CLK          1826.6

The planned H-tree with the strip's registers balanced against the
partitions' registers was not built in this pass. The run goes on with the
repair that fits under the buffer limit (``flow/holbaek_fec/clock.tcl``
keeps it and goes on), and with no repair after global routing, so the
remaining hold misses stand in the sign-off reports.
