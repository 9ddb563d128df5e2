holbaek_fec clock trees 3 and 4, global routes 5 and 6
======================================================

The top on the frozen outline, from synthesis, with the partition's views
from its final database (core_clk arrival inside the partition 246.5 ps at
SS and 156.8 ps at FF, against 275.3 and 184.0 ps for the tree-stage views
that tree 2 used). Changes against tree 2:

- pins two tracks apart (``PLACE_PINS_ARGS``), after the two M4 markers
  of detailed route 1 at the ``core_clk`` port;
- in the ``func`` mode, the scan outputs of chains 0 to 15 keep no time
  outside the block (``scan_out[12]`` to ``[15]`` had missed setup by
  161 ps after tree 2);
- tree 3 only: clock nets above the leaves on M6 and M7
  (``MIN_CLK_ROUTING_LAYER = M6``, the platform gives M4), since global
  route 4 had put the trunk on M4 and M5 while the tree is estimated on M7.

Tree 3 and global route 5
-------------------------

``make holbaek_fec-grt`` on 12 threads. The trunk balance ended with the
strip's registers at 645.2 ps and the partitions' at 643.4 to 644.9 ps
(SS, placement parasitics) after three ``BUFx4`` at the strip's root. Setup
repair left two endpoints at -26.7 ps (``u_module3/scan_in[0]``, the
functional scan input of partition 3). Hold repair stopped at its allowance:

::

   [INFO RSZ-0046] Found 5217 endpoints with hold violations.
       final |       0 |    7873 |            0 |    +0.8% | -55.402 | -40579.559 | u_registers/g_module[1].u_requests/high_next[0]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 7873 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

On a copy of that database with the SDC read again, a hold repair without
the allowance started from 2,098 endpoints (-60.4 ps) and ended at
-25.5 ps (-505 ps total) after 65 more buffers (81 s). The worst hold path
there is at SS: the reference register that ``at_mean_arrival`` picks
(``u_rx_deliver/g_entry[0].entry[0]``, 592.6 ps) against the adapter's
transmit port register ``u_tx_buffer/in_data[47]`` (714.5 ps), whose gated
branch runs through one more delay buffer and the ``ICGx1`` (53.6 ps).

Grouped by the clock gate above them (``clock::report_groups``), the
strip's 1,066 ungated ``core_clk`` registers came at 690.5 ps at SS and
438.4 ps at FF, and the means of the 90 gates' groups 3.9 to 93.8 ps (SS)
and 17.5 to 67.9 ps (FF) before them. The tree builder leaves the ungated
registers late, not the gated ones. A script that moved a gate up the tree
while its registers came more than 15 ps after the ungated ones' mean found
no such gate on tree 2's database either (ungated registers 720.9 ps at SS,
gates -65.4 to +2.8 ps from them), and was not kept.

Global route 5 did not converge: after two rounds of 30 extra iterations
the overflow stood in single tiles at clock nets behind gates in the strip:

::

   violation type: Horizontal congestion
        srcs: net:g_column\[2\].u_logic/u_tx_buffer/g_entry\[0\].entry_clk
        comment: capacity:18 usage:200 overflow:182
        bbox = (391.0200, 28.5000) - (391.5900, 29.0700) on Layer -

It was stopped, and ``MIN_CLK_ROUTING_LAYER`` was taken out again. The
clock layer range is stored in the database at the floorplan, so the next
run started from synthesis.

Tree 4 and global route 6
-------------------------

As tree 3 with the platform's clock layers, the functional scan inputs of
chains 0 to 15 without time outside as well, and a hold allowance of 15%
of the instances. ``make holbaek_fec-grt`` on 12 threads took 31 minutes
from synthesis (tree 7 min 44 s, global route 6 min 38 s).

::

   clock: trunk of 17 buffers from core_clk (0.0 68.8) through the channel at 96.3
   clock: balance 0: strip registers 539.1 ps, partition registers 645.3 644.8 644.2 643.8 ps, gap 105.5 ps
   clock: balance 4: strip registers 637.9 ps, partition registers 644.6 644.1 643.6 643.1 ps, gap 6.0 ps
   [INFO RSZ-0046] Found 3781 endpoints with hold violations.
       final |       0 |    9841 |            0 |    +1.0% | -28.540 | -3170.642 | g_column[0].u_logic/u_tx_buffer/in_data[129]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Setup repair ended at +0.9 ps (placement parasitics). Global route 6 had no
overflow after 2 extra iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1456264        373704           25.66%             0 /  0 /  0
   M3             1968773        501422           25.47%             0 /  0 /  0
   M4             1504202        240066           15.96%             0 /  0 /  0
   M5             1563245        129521            8.29%             0 /  0 /  0
   M6             1102857         31424            2.85%             0 /  0 /  0
   M7             1112272          9207            0.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 881021 um
   [INFO GRT-0014] Routed nets: 73352

With global-route parasitics (a separate ``sta`` session on the database):
setup WNS -83.1 ps, TNS -2.3 ns over 160 endpoints, hold WNS -73.3 ps, TNS
-13.6 ns. The setup misses are the replay memories' write data
(``u_tx_frame/u_ram/u_macro/wd_in``, to -63.6 ps, with the memories' 10%
derate), clock gate enables in ``u_registers`` and ``u_tx_buffer`` (to
-83.1 ps) and ``u_tx_frame/memory_data``. The worst one launches from
``u_apb/access`` at 867.5 ps, behind six of the tree builder's delay
buffers and a leaf buffer that takes 196.5 ps on its routed leaf, and is
captured at a gate clocked at 591.5 ps:

::

   clkbuf_leaf_14_core_clk_regs/Y (BUFx24_ASAP7_75t_L)   196.46   864.06
   u_apb/access$_SDFF_PP0_/CLK                              3.47   867.53
   ...
   u_registers/g_module[2].u_corrected/u_gate/u_icg/ENA            1622.02 arrival
   u_registers/g_module[2].u_corrected/u_gate/u_icg/CLK            1591.49
   slack (VIOLATED)                                        -83.09

Detailed routing started from global route 6 with these misses, to reach a
first routed and streamed top; they are left to an ECO on the routed
database, and the tree itself (the strip's registers 160 ps apart between
its register and gate branches) to the next tree.

Tree builder options
--------------------

Two trees were built on copies of tree 4's placement (``FLOW_VARIANT``
treeexp, 3 threads, beside the detailed route) and read flat with ``make
clock-skew LEVEL=holbaek_fec STAGE=cts`` (placement parasitics, SS with the
late derate, the partition's tree database):

==========================================  ============  ===============  ===============
tree                                        delay bufs    core_clk latest  core_clk skew
==========================================  ============  ===============  ===============
tree 4 arguments, ``-delay_buffer_derate``  34            769.5 ps         164.6 ps
0.5 (the same tree as without it)
``-no_insertion_delay``                     0             748.4 ps         262.9 ps
==========================================  ============  ===============  ===============

The tree builder takes the strip's 90 clock gates for macros ("Clock net
core_clk for macros has 90 sinks", "core_clk_regs for registers has 1066
sinks") and delays the register tree to match them. With its delay buffers
the gates' groups come 6.1 to 38.3 ps before the ungated registers (662.1
ps) at SS; without them, 67.1 to 176.9 ps after (ungated 511.9 ps), and
hold repair met 6,051 endpoints against 3,781. ``-balance_levels`` is
obsolete in this OpenROAD ("CTS-0132"), and the derate changed nothing.

In tree 4 the ``core_clk`` sinks spread from 604.9 ps (the replay memory
of column 2, two levels above the leaves) to 769.5 ps (the transmit
framer's registers of column 1); the registers alone span 655.7 to
769.5 ps around a mean of 697.4 ps. The insertion limit of 600 ps is
missed by the trunk: with global-route parasitics the partitions' pins are
reached at 473 to 488 ps, of which 92 ps to the trunk's root (the port's
driving cell included) and about 60 ps for each 103 um along the channel,
on M2 to M4.
