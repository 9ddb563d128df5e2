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
