holbaek_fec sign-off 3
======================

The top of detailed route 3 after its edge ECO (variant ``edge``), with
the partition of fec_module sign-off 6 (variant ``eco``): ``signoff run
signoff/holbaek_fec.toml -D variant=edge -D partition_variant=eco -j 12
--record``, 46 min, alone on the machine. Before it the pending rows of
``levels`` and ``parasitics`` were taken out, since the partition's own run
of the same GDS had passed and every PHY net now has a wire.

::

   SIGNOFF FAIL holbaek_fec (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: size, slack, clocks, electrical

Passed, among the 21: rtl (every register, output and macro input proved
equal to the RTL), parasitics, levels, equiv, gatesim, bench 20 of 20,
coverage, mutants, crossings, structure, placement, grid, macros, power,
corners, sdc, constrained, exceptions and goals.

The band's first row
--------------------

Three of the four failed groups come from the rows of the PHY band
(``flow/lib/band.tcl``), which this layout had at both edges of the band:

::

   FAIL  routing   fail shorts: 42 shorts: VSS to the obstruction of u_module0 on M2 at 75.885 207.356 um,
                   ... VSS to phy_rx0_data[26] on M3 at 12.143 209.516 um and 37 more
   FAIL  lvs       fail shorts: 1 shorts: VSS to phy_rx0_data[116] to phy_rx0_data[26] to phy_rx0_data[29]
   FAIL  ir        fail drop/VSS: 13.865 % (at most 2.2), 97.1 mV at phybuf_phy_rx3_data_11_ (485.865, 207.36)

- The first row of the band stands on the partition's edge, so its VSS rail
  (y 207.351 to 207.369 um) lies 9 nm over each partition's obstruction,
  and the grid's straps, which stop short of the partition, do not reach
  it: its cells draw their VSS along that rail alone.
- The last row ends on the die's edge, where each strap's via stack on the
  edge rail has M3 and M4 pads beside the PHY ports' pins; the eight that
  the router had marked were cleared by the edge ECO, the others touch
  ports on M3.

The band now has rows only in its six inner row heights, so that neither
rail lies on an edge; that needs the top built again from its tap step.

Other misses
------------

- routing and drc: one M3 corner-to-corner spacing marker in the strip
  (``g_column[0].u_logic/u_tx_buffer/_2455_`` and ``net2891`` at 98.379,
  1.683 um).
- slack: setup -63.4 ps at SS in func (296 endpoints, -5.30 ns in all;
  ``u_tx_buffer/read_pointer[1]`` to ``u_tx_frame/memory_data[224]`` in
  column 0); ``scan_out[15]`` -11.4 ps; hold -116.0 ps at SS, -91.6 ps at TT
  and -79.5 ps at FF in both modes, worst ``scan_in[3]`` to partition 0's
  ``scan_in[3]`` (1,050 endpoints at FF, -12.29 ns in all); removal in shift
  -40.0 ps from ``core_rst_n`` to ``u_reset/u_core_sync/stage1`` (that of
  ``apb_rst_n``, -53.0 ps in sign-off 2, is met now that the flow times it).
- clocks: port register skew 107.9 ps at SS (33 of 2,113 port registers,
  worst ``g_column[0].u_logic/u_rx_deliver/fifo_count[2]`` at 750.2 ps
  against a mean of 642.3 ps), 98.9 ps at TT, 95.3 ps at FF; clock slew
  82.3 ps at TT against 60 (4 of 20,147 pins).
- electrical: slew over 0.32 ns at 35 pins at SS (worst
  ``g_column[3].u_logic/u_tx_frame/_1789_/Y``, 0.396 ns) and 16 at FF;
  10 ports without a buffer (``adp_rx<m>_ready``, ``rx_rst<m>_n`` and two
  more), against 2,078 in sign-off 2.
- size: 50,241 cells, buffers and ties aside, against 42,000.

=====================================  ====================  ====================
figure                                 sign-off 2            sign-off 3
=====================================  ====================  ====================
setup slack, SS                        -88.6 ps (63)         -63.4 ps (296)
hold slack, worst corner               -83.0 ps SS           -116.0 ps SS
hold endpoints below zero, FF func     1,370                 1,050
removal, shift SS                      -53.0 ps (apb_rst_n)  -40.0 ps (core_rst_n)
port register skew, SS                 95.2 ps               107.9 ps
clock slew, TT                         112.3 ps              82.3 ps
registers whose next state differs     17,145                0
nets without parasitics                2,068                 0
ports without a buffer                 2,078                 10
power (partitions counted)             75.2 mW (*)           267.1 mW
=====================================  ====================  ====================

(*) Sign-off 2 counted the partitions at 0 W; its IR check, run again once
the partition had passed, read 265.6 mW.

Own checks
----------

``bash flow/scripts/own_checks.sh`` after the run (49 min, mostly flat
timing):

::

   OPEN fec_module_layout (5 s)    utilization 56.56%
   PASS holbaek_fec_layout (8 s)
   PASS fec_module_scan_shift (35 s)
   FAIL holbaek_fec_scan_shift (175 s)
        FAIL chain 17 is broken in the database: after 5955 flops: ...u_tx_buffer/read_pointer\[3\]... feeds 0 scan stages ()
   PASS fec_module_clock_skew (27 s)
   OPEN holbaek_fec_clock_skew (443 s)
   OPEN flat_timing (2198 s)
   PASS fec_module_xcheck (16 s)
   PASS holbaek_fec_xcheck (79 s)
   own checks: 5 passed, 3 open, 1 failed

The scan check's tracer followed at most 8 buffers from one scan flop to
the next, and the hold repair had put 8 buffers and a placement buffer
between ``read_pointer[3]`` and ``read_pointer[2]`` of column 2's
transmit buffer (traced by hand in the database). With the tracer taken to
64 buffers, ``make scan-shift LEVEL=holbaek_fec`` passed 20 of 20 chains
(187 s; chains 16 to 18 of 6,684 flops each, chain 19 of 91).

Flat timing (each mode and corner in a session of its own):

====================  ===================================  ====================================
mode, corner          setup                                hold
====================  ===================================  ====================================
func, SS              -67.4 ps (493 endpoints, -7.81 ns)   +6.3 ps
func, FF              +161.9 ps                            -48.3 ps (1,317 endpoints, -17.47 ns)
shift, SS             +4,763.9 ps                          -13.2 ps (1 endpoint)
shift, FF             +5,294.1 ps                          -48.3 ps (1,318 endpoints)
====================  ===================================  ====================================

Sign-off 2 had read -99.1 ps of setup and -26.8 and -78.0 ps of hold in
func. The flat clock check: core_clk's latest sink 812.7 ps
(``u_module0/u_decode_buffer/g_bank[0].u_regfile/rclk``), skew 232.4 ps
from ``g_column[1]``'s replay memory clock pin, against 830.2 and
242.4 ps; rx_clk0 to rx_clk3 307.4 ps and 26.5 ps, which pass (245.8 ps
before the PHY port buffers).
