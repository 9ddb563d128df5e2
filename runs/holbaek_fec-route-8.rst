holbaek_fec global routes 13 to 15 (port buffers, electrical margins, register tree)
====================================================================================

Three changes for three open items of holbaek_fec sign-off 4, each judged at
global route with global-route parasitics in a separate session (the
figures below). Detailed route and sign-off of these builds were not run
with this record.

Global route 13 (variant pb2)
-----------------------------

``make holbaek_fec-grt VARIANT=pb2``, 6 threads, from synthesis, with:

- **Port buffers** (flow/lib/ports.tcl, flow/holbaek_fec/placed.tcl). Sign-off
  4 found 9 ports that met logic or a partition pin without a buffer
  (``adp_rx1_ready`` to ``adp_rx3_ready``, ``rx_rst0_n``, ``scan_in[3]``,
  ``scan_out[0]`` to ``scan_out[3]``). A first try inserted the buffers
  before global placement. Without do-not-touch, the placer's buffer
  removal took them all out again (``remove_buffers`` on a copy of the
  placement: 0 of 2,169 left). With it, the timing-driven placer's repair
  stopped:

  ::

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'portbuf_scan_out_15_/A' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net portbuf_scan_out_15__net

  They now go in after global placement, one BUFx2 at each port inside the
  core, and the placement step's repair and the detailed placer size and
  legalise them: ``ports: 1669 port buffers``, and after the repair that
  follows global route ``ports: 0 without a buffer``.
- **Electrical repair after global route** with 20% margins on slew and
  capacitance, and run again after hold repair. On global route 12 the first
  pass had mended 28 slew misses, but 20 pins read over 0.32 ns at SS
  afterwards (up to 350.5 ps, in ``u_tx_frame`` and ``u_apb``), the pins
  that sign-off 4 read at up to 408.5 ps.
- **Far registers on the tree** (``clock::reparent_far_sinks``): a register
  more than 60 um from its leaf buffer moves to the nearest leaf of its
  tree that is at most half as far. Sign-off 4's one clock-slew miss (86.9
  ps at TT) was ``g_column[3].u_logic/u_link/event_uncorrectable``, 92.8 um
  from the BUFx24 of its leaf. Here 8 registers moved, that one from 93 um
  to 27 um.

The global-route step took 15 min 52 s on 6 threads, with no overflow; its
repair took 9 min. With global-route parasitics: setup -1.4 ps at SS (-2.1
ps in all), hold +7.3 ps at SS and -0.7 ps at FF (-2.3 ps in all), and no
pin over the slew limit (worst 284 ps at a leaf buffer's input). Global
route 12 had -14.8 ps, -4.1 ps at FF and 20 slew pins.

Port registers (registers reached from an input port, or reaching an output
port, through logic; 2,108 with a core_clk arrival) at SS: mean 658.8 ps,
595.7 to 723.8 ps, 11 over the mean by more than 50 ps and one before it by
more than 50 ps. The late ones hang on the strip register tree's west
leaves. Read by leaf, a leaf's mean arrival grows with its distance from
the tree node that drives it, from 625.4 ps at 38 um to 723.0 ps at 156 um:
the tree builder places the last nodes before the leaves in the middle of
the region that they serve, at x = 190 um for leaves from 57 to 203 um.

A trial with ``-num_static_layers 4`` for the tree builder, on the same
placement (variant pb2s, the tree step alone), spread all core_clk
registers from 500.6 to 711.3 ps with placement parasitics, against 548.8
to 661.2 ps without it, and was dropped.

Global route 14 (variant pb2c)
------------------------------

The placement of global route 13 with the tree step and global route run
again (4 threads), and ``clock::centre_nodes core_clk_regs``: each node of
the register tree that drives only leaf buffers (or the builder's repair
buffers in front of some) moves to the middle of its leaves' bounding box,
and the builder's dummy loads on its net move with it. A first version
that took only nodes with leaves alone moved 1 of the 4; the other three
also drive a dummy load (``clkload*``).

::

   clock: clkbuf_2_0_0_core_clk_regs moved 110 um to (112.0, 61.8), amid its 14 leaves
   clock: clkbuf_2_1_0_core_clk_regs moved 84 um to (114.5, 85.7), amid its 16 leaves
   clock: clkbuf_2_2_0_core_clk_regs moved 111 um to (495.3, 72.1), amid its 8 leaves
   clock: clkbuf_2_3_0_core_clk_regs moved 65 um to (339.9, 73.7), amid its 8 leaves

Global route took 13 min on 4 threads, no overflow. Setup +0.2 ps at SS,
hold +6.7 ps at SS and -0.4 ps at FF (-1.3 ps in all), no slew pin (worst
278 ps). Port registers: mean 658.7 ps, 595.8 to 702.3 ps, none over the
mean by more than 43.6 ps; the latest are now gated groups of column 3's
``u_tx_buffer``. One is still early by 62.9 ps:
``g_column[0].u_logic/u_rx_deliver/adp_rx_data[4]``, which the builder
clocked from a node of its gate's tree, above that tree's leaves.

Global route 15 (variant pb2d)
------------------------------

The same, and ``clock::reparent_far_sinks`` also moves a register that
hangs on a node above the leaves of its tree to the nearest leaf:

::

   clock: g_column\[0\].u_logic/u_rx_deliver/adp_rx_data\[4\]$_DFF_P_ from node clkbuf_1_0__f_g_column\[0\].u_logic\/u_rx_deliver\/out_clk to leaf clkbuf_leaf_0_g_column\[0\].u_logic\/u_rx_deliver\/out_clk (7 um)

Global route took 13 min 16 s on 4 threads, no overflow, and no port
without a buffer. Port registers: mean 658.2 ps, 609.6 to 702.5 ps, so none
lies more than 48.6 ps from the mean (global route 13: 65.0 ps). Hold +7.1
ps at SS and -0.4 ps at FF (-1.9 ps in all), no slew pin (worst 278.6 ps).
Setup -12.2 ps at one endpoint, ``u_module0/core_srst_n``: the repair had
stopped there at -23.4 ps (``RSZ-0062``). The path starts at
``u_reset/reset_pipe[1]``, which the placer put at x = 469 um, and runs
390 um west to the pin of partition 0 through five buffers (the same
register drives the other three partitions and the strip's columns). On
global route 14 the same path had passed by 0.2 ps.

A trial on the same global placement (variant pb2e: global placement's
repair, the rest of placement, the tree and global route run again) moved
that register, with the inverter behind its QN, to the middle of the four
partitions' pins after global placement (x = 240 um, in the channel under
the partitions). Setup at ``u_module0/core_srst_n`` was then -13.9 ps
after the repair, no better: launched at 711 ps from a strip leaf, the
path has 398 ps to the partition's pin, whose view asks 231.8 ps of setup
inside, and the 240 um took 338 ps through three buffers, one wire segment
with 207 ps of slew. The move was not kept. Clocking that register earlier,
within the specification's 120 ps for a planned offset, is the next thing to
try there.

Global route 15 went on to detailed route (variant pb2d).
