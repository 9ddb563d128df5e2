fec_module clock tree 10 to 17 (gate level by script)
=====================================================

The partition's stock tree reaches its latest core_clk register at 355.9 ps
at SS after the tree step (347.3 ps on the routed layout of fec_module
sign-off 6), against the specification's budget of 280 ps. fec_module clock
tree 6 to 9 showed that the tree builder's own options do not shorten it:
it reaches the 89 clock gates through four levels at about 171 ps, and each
gate's registers take two or three levels more. These trials build the
levels above the gates by script instead, and leave to the tree builder
only the trees below each gate and below one root for the ungated
registers.

Each trial is the tree step alone, from the placed database of fec_module
sign-off 6 on 3 threads, with the flow's cell list, and no timing repair
after the tree, judged with ``make clock-skew STAGE=cts`` (placement
parasitics, M5 clock wires). The scripts were trial copies outside the
flow; clock tree 10 is the stock tree step run the same way, as the
reference.

The structure (``clock::gate_level``):

- Two buffers (BUFx24) beside the clock pin: a gate root and a register
  root. The port drives these two only.
- The clock gates are grouped by the position of their clock pins (k-means
  in eight groups at core_clk, one at rx_clk). A BUFx24 at each group's
  centre, driven by the gate root, drives the gates of its group directly.
- The register root drives the ungated registers; the macros' clock pins
  go back on its tree after the tree step, as in the flow.
- The tree builder gets ``-clk_nets`` with the register root's net and
  each gate's output net, so that it builds nothing above the gates.
- After the tree, the gated registers' mean and the ungated registers'
  mean are brought within 10 ps at SS by BUFx4 delay buffers ahead of the
  earlier root (``clock::balance_roots``).

=======================================  ==========  =========  =======  ==========  =========  =======
trial                                    core_clk    core_clk   core     rx_clk      rx_clk     rx
                                         latest      mean       skew     latest      mean       skew
=======================================  ==========  =========  =======  ==========  =========  =======
tree 10: stock tree step (reference)     355.9       309.0      74.0     293.0       273.6      28.4
tree 11: gate groups, 8 at core_clk      319.4       273.0      76.9     299.4       282.6      69.1
tree 12: as 11, clusters of 30 at 50 um  317.3       273.7      73.3     292.0       278.1      62.1
tree 14: gates of 100 registers or more  328.6       286.2      76.4     263.3       249.4      29.7
on the gate root itself
tree 15: those gates on a root of their  366.2       275.4      141.2    254.1       238.0      31.1
own beside the pin
tree 16: core_clk as 11, rx_clk as 15    319.4       273.0      76.9     254.1       238.0      31.1
tree 17: as 16, each gate of 200         313.3       269.1      80.7     243.0       228.3      24.3
registers or more split in two
=======================================  ==========  =========  =======  ==========  =========  =======

Figures in ps at SS with the late derate; skew after offsets (none are
planned) at registers and macro pins. Tree 13, which delayed every early
gate by a buffer ahead of its clock pin until its group met the latest, was
stopped after six rounds: each buffer's input loaded the group buffers, so
the latest group moved from 289.2 to 341.4 ps while the earliest followed.

What the gate-level table of tree 11 showed (mean arrival at each gate's
clock pin and at its registers, by the size of its group):

==================  =================  ======================
registers behind    gate clock pin     gate pin to registers
the gate            (ps)               (ps)
==================  =================  ======================
16 to 30            124.8 to 142.0     91 to 107
44 to 64            132.5 to 142.6     97 to 108
117                 132.1 to 142.9     115 to 120
144                 142.9              137
256                 126.7 to 142.1     137 to 151
==================  =================  ======================

So the gates are reached within 18 ps of each other, and the spread of the
registers comes from the depth of each gate's own tree: a gate of 256
registers takes 40 to 50 ps longer than one of 30. Driving the large gates
from the gate root itself (tree 14) loaded that root and made the grouped
gates 20 to 40 ps later; a root of their own (tree 15) reached the far
ones, the encoder's at x = 130 um, 72 ps late over one long wire. rx_clk's
two large gates sit together beside its register root, so there a root of
their own serves. Splitting each gate of 256 registers into two gates of
128 with the same clock and enables (tree 17) took the latest core_clk
register to 313.3 ps and rx_clk's to 243.0 ps, 42.6 and 50.0 ps below the
stock tree.

Tree 17 is the best of these at the tree step. It went into the flow as
an option (``PARTITION_TREE = gate``: ``flow/fec_module/gate_tree.tcl`` and
``gate_clock.tcl``, the procedures in ``flow/lib/clock.tcl``), and the
partition was built with it from synthesis to its final report (variant
``gt``: ``make fec_module-final VARIANT=gt ORFS_ARGS=PARTITION_TREE=gate``,
4 threads to global route, 6 after; 71 min for the route and final
report), beside the fec_module sign-off 6 layout built with the stock tree:

=====================================  ======================  ======================
figure (flow's final extraction)       stock tree (``eco``)    gate level (``gt``)
=====================================  ======================  ======================
core_clk latest sink (SS)              347.3 ps                300.8 ps
core_clk mean arrival                  294.1 ps                254.6 ps
core_clk skew                          81.3 ps                 78.9 ps
rx_clk latest sink                     273.2 ps                254.9 ps
rx_clk mean arrival                    257.0 ps                229.3 ps
rx_clk skew                            26.5 ps                 40.1 ps
setup WNS (SS)                         +71.0 ps                +44.1 ps
hold WNS (FF)                          +0.2 ps                 +3.4 ps
hold buffers at global route           6,048 (441.1 um2)       5,428 (395.8 um2)
clock buffers at global route          987 (386.2 um2)         1,101 (435.2 um2)
cells and macros                       8,741 um2               8,770 um2
global route overflow                  0                       0
=====================================  ======================  ======================

The figures of the stock column are those of the layout that fec_module
sign-off 6 and 7 signed off, with the flow's own extraction. The latest
core_clk register of ``gt`` is ``u_dispatch/raw_header[2]``, 46.5 ps
earlier than the stock tree's latest sink; the decode buffers' read clocks
are no longer the latest. The area is 29 um2 more: the scripted levels and
balance buffers cost 49 um2 of clock buffers, and the earlier rx tree saved
45 um2 of hold buffers. Neither its sign-off, its views nor a top built on
it have run, and the split gates are new instances that the equivalence
check has not yet seen; the flow keeps the stock tree as its default.

Partial sign-off of ``gt``
--------------------------

Two runs of the sign-off command on the variant ``gt``, each with its own
``--out``, while the top's timing ECO 3 ran:

::

   signoff run signoff/fec_module.toml --only equiv,rtl -D variant=gt \
       -D synthesized=build/fec_module/results/asap7/fec_module/gt -j 2 --out build/so-gt-equiv
   signoff run signoff/fec_module.toml --only slack,clocks,electrical -D variant=gt \
       -D synthesized=build/fec_module/results/asap7/fec_module/gt -j 2 --out build/so-gt-timing

Both ended ``SIGNOFF PARTIAL`` with every group that they ran passing:
``equiv`` (6 of 6 items; the split gates are proved equal to the
synthesized netlist with scan held off) and ``rtl`` (7 of 7; 348 of 19,996
compare points rest on random cycles, as for the stock tree) in 4 min 26 s;
``slack`` (48 of 48), ``clocks`` (16 of 16) and ``electrical`` (13 of 13)
in 12 min 5 s. Beside fec_module sign-off 7 on the stock tree:

==============================  ======================  ==================
figure (sign-off's extraction)  stock tree, sign-off 7  gate level, ``gt``
==============================  ======================  ==================
setup slack (SS)                +15.5 ps                +50.2 ps
hold slack (FF)                 +0.9 ps                 +3.4 ps
core_clk mean arrival (SS)      272.8 ps                235.2 ps
clock skew                      75.0 ps                 73.6 ps
port register skew              46.2 ps                 32.3 ps
clock slew (TT, limit 60 ps)    37.9 ps                 58.3 ps
==============================  ======================  ==================

The remaining groups (bench, coverage, mutants, gatesim, routing, DRC,
LVS, IR and the rest) have not run on ``gt``, its views have not been
written, and no top has been built on it. Its clock slew stands 1.7 ps
under the limit.

Whole sign-off of ``gt``
------------------------

::

   signoff run signoff/fec_module.toml -D variant=gt \
       -D synthesized=build/fec_module/results/asap7/fec_module/gt -j 8 --out build/so-gt-full

ended ``SIGNOFF FAIL fec_module (not signed off): 27 passed; failed: ir,
record`` in 15 min 29 s, beside CI. Every timing, logic, layout and
function group passes, DRC and LVS among them. The two failures:

::

   fail drop/VDD: 0.80171 % (at most 0.8), 5.61 mV at clkbuf_4_11_0_u_tx_encoder/output_clk (145.098, 81.81)
   fail power_mw: 48.654, recorded as 47.619 (within 0.952)
   fail setup_slack_ns: 0.050199, recorded as 0.015484 (within 0.02)

``record`` compares with the stock tree's figures in ``runs/signoff.csv``
and is expected to fail for another tree. The IR drop is not: the gate
level's clock buffers draw 1.0 mW more (48.65 against 47.62 mW at the
workload), and the worst VDD point, a ``u_tx_encoder`` clock buffer 3 um
from the partition's east edge, drops 0.80171% against the limit of 0.8%
(stock tree: 0.68%). So the gate level cannot replace the stock tree
until that drop is mended (the buffer's place, or the grid near the east
edge); it stays an option, and the partition is built with the stock tree.
