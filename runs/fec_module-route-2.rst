fec_module route 2: the frozen outline
======================================

The partition on the outline of the RTL freeze (148.176 by 108 um), from
synthesis to GDS, with the changes that the first whole sign-off run called
for: the correction patterns registered in the read cycle
(``rtl/fec_correct.sv``), pins two tracks apart, M5 straps at 1.08 um over
the decode buffer macros, and removal from ``rx_rst_n`` timed in the flow.
``make fec_module-place``, ``-cts``, ``-grt``, ``-route`` and ``-final`` on
8 threads.

==========================================  =================  =================
figure                                      route 1 (trial)    route 2 (frozen)
==========================================  =================  =================
cells after synthesis                       45,740             46,802
design area at global placement             n/a                7,960 um2 (52%)
setup misses after the tree (flow)          0                  0
hold buffers after the tree                 2,550              2,856 (+2.5%)
global route overflow                       0 (60 iterations)  0 (3 iterations)
hold buffers after global route             n/a                186
wire length after global route              n/a                379,492 um
==========================================  =================  =================

The 240 pattern registers add about 1,060 cells. Layer usage after global
route: M2 47.3%, M3 43.6%, M4 19.2%, M5 7.6%, no overflow; the repair after
global route found no setup miss at a margin of 0.

Clock tree (own check, ``make clock-skew LEVEL=fec_module STAGE=cts``,
placement parasitics at SS):

::

   PASS insertion: core_clk latest sink 353.3 ps (u_decode_buffer/g_bank[2].u_regfile/rclk), limit 600 ps
   PASS skew: core_clk 71.4 ps after offsets, from g_solver[3].u_solver/delta[29]$_DFF_P_/CLK to u_decode_buffer/g_bank[2].u_regfile/rclk, limit 100 ps
   PASS insertion: rx_clk latest sink 291.1 ps (u_decode_buffer/g_bank[0].u_regfile/wclk), limit 350 ps
   PASS skew: rx_clk 26.6 ps after offsets, from u_rx_syndrome/syndromes[53]$_DFF_P_/CLK to u_decode_buffer/g_bank[0].u_regfile/wclk, limit 80 ps

The mean arrival at the registers (``make fec_module-arrival`` on the tree
database) is 275.3 ps for ``core_clk`` and 236.1 ps for ``rx_clk`` at SS,
184.0 and 160.2 ps at FF.

Detailed route
--------------

The detailed route ran from global route with ``DETAILED_ROUTE_END_ITERATION
= 20`` and ended clean after its seventh pass, in 1 h 34 min on 8 threads
(peak 18.3 GB), with ``Design area 8507 um^2 55% utilization``:

=====  ===========  ==========
pass   kind         violations
=====  ===========  ==========
0      routing      13,562
1      routing      1,721
2      routing      1,105
3      routing      16
4      guide tiles  3
5      guide tiles  3
6      stubborn     0
=====  ===========  ==========

The transmit input pins, two tracks apart now, left no marker.

Final layout and own checks
---------------------------

``make layout-checks LEVEL=fec_module`` on ``6_final.odb``:

::

   PASS utilization: 55.05% (7500.1 um2 cells, 71.0 um2 taps, 936.3 um2 macros over 15454.3 um2 of core, 58548 filler and decap cells left out), target 54.0% with a tolerance of +-2.0 points (52.0 to 56.0%)
   PASS slvt_share: 0 of 50445 standard cells are SLVT, 0.00% (by suffix: L 19227, R 31218), limit 25.0%
   PASS hold_buffers: 3042 hold buffers, 221.97 um2 of 7500.1 um2 standard-cell area without fillers, decaps and taps, 2.959%, limit under 8.0% (3040 BUFx2_ASAP7_75t_R, 2 BUFx8_ASAP7_75t_R)

``make scan-shift LEVEL=fec_module`` shifted a pattern through all four
chains of the final database (1,814, 1,814, 1,813 and 827 flops).
``make clock-skew LEVEL=fec_module STAGE=final`` on the sign-off netlist and
SS parasitics:

::

   PASS insertion: core_clk latest sink 344.4 ps (u_decode_buffer/g_bank[0].u_regfile/rclk), limit 600 ps
   PASS skew: core_clk 78.3 ps after offsets, from g_solver[3].u_solver/theta[24]$_DFFE_PP_/CLK to u_decode_buffer/g_bank[0].u_regfile/rclk, limit 100 ps
   PASS insertion: rx_clk latest sink 270.7 ps (u_decode_buffer/g_bank[3].u_regfile/wclk), limit 350 ps
   PASS skew: rx_clk 24.7 ps after offsets, from u_rx_syndrome/syndromes[53]$_DFF_P_/CLK to u_decode_buffer/g_bank[3].u_regfile/wclk, limit 80 ps

The partition's views were then written from ``6_final.odb`` and
``6_final.spef``, each in a session of its own, with the mean arrival
inside the partition: ``core_clk`` 246.5 ps at SS and 156.8 ps at FF,
``rx_clk`` 203.7 and 131.1 ps, about 29 ps below the tree database's, which
the top's tree was balanced against.

Whole sign-off (fec_module sign-off 2)
--------------------------------------

``signoff run signoff/fec_module.toml -j 8 --record`` on this layout took
36 minutes beside the top's detailed route. Every group passed but IR drop
(open) and the five whose pending rows the run found stale (routing, DRC,
LVS, slack, and record, which the recording run itself writes):

::

   FAIL  routing      5 of 6 items passed, 1662 s
           fail pending/*: nothing fails under the pending row fec_module:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 346 s
   FAIL  drc          3 of 4 items passed, 1909 s
   FAIL  slack        48 of 49 items passed, 780 s
   OPEN  ir           0 of 2 items passed, 1879 s
           fail drop/VDD: 1.076 % (at most 0.8), 7.53 mV at clkbuf_macro_3 (42.714, 90.45)
           fail drop/VSS: 0.86214 % (at most 0.8), 6.04 mV at clkbuf_macro_3 (42.714, 90.18)
   PASS  gatesim      24 of 24 items passed, 1957 s
   PASS  mutants      2 of 2 items passed, 2130 s
   figures: synth_cells=46798 core_area_um2=15454 cell_area_um2=7500.1 wire_length_um=2.954e+05 power_mw=46.93 setup_slack_ns=0.075429 hold_slack_ns=0.003005

Those rows are removed; ``runs/signoff.csv`` holds the recorded figures.
The worst drop is no longer at a macro (at most 0.53% there, 1.66% in
sign-off 1) but at the two ``BUFx24`` clock buffers of a decode buffer
macro, which stand at the end of their row beside the macro's halo and are
fed along the rails from the nearest M5 strap. Setup at SS has +75.4 ps
and hold at FF +3.0 ps.
