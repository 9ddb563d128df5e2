fec_module clock tree 1 to 5
============================

The partition's first tree, on the new outline (151.2 by 112.32 um), came
out of hold repair with 7,138 hold buffers for 8,294 failing endpoints. The
worst hold paths after repair were all shift paths, a flop's ``QN`` straight
into its neighbour's ``SI`` with three buffers between them:

::

   u_correct/skid_data[50]$_DFF_P_/CLK  163.5   (behind u_correct/u_skid_gate)
   u_correct/dec_status[0]$_SDFFE_PP0P_/CLK  212.9   (ungated, after delaybuf_31..35)
   hold12897, hold6763, hold12898 (BUFx2_ASAP7_75t_R)

Two causes showed in the tree. The tree builder put the decode buffer
macros' clock pins and the 89 clock gates on one tree and delayed the
ungated register tree by five BUFx24 to match it, so ungated flops were
clocked about 50 ps after gated ones. The chains, stitched by location alone,
crossed between those subtrees at almost every hop. The hold margin of 20 ps
also asked for a buffer on nearly every direct shift path (clock to ``QN``
of 28 ps at FF against 6 ps of hold time, 10 ps of uncertainty and the
margin).

Fixes, one run each from the placed or the globally placed database:

1. Macro clock pins are taken off before the tree is built and joined to
   the tree afterwards (``flow/lib/clock.tcl``), and the hold margin is 8 ps,
   which covers the 4 to 6 ps that a partition loses in flat timing.
2. The chains run through each clock gate's flops in turn
   (``flow/scripts/scan_stitch.tcl``), so only the hops between groups see
   the skew between subtrees.
3. Hung on the nearest leaf net, a macro clock pin 28 to 40 um away had a
   slew of 384 ps and 154 ps of wire delay (its pin takes 25 fF). Each macro
   clock pin now gets a buffer of its own beside it, driven from the net above
   the nearest leaf buffer.

=================================  ========  ========  ========  ========
figure (4_cts.odb, placement RC)   tree 1    tree 2    tree 3    tree 4
=================================  ========  ========  ========  ========
hold endpoints before repair       8,294     5,325     2,309     2,244
hold buffers inserted (log)        7,138     6,251     2,958     2,958
hold-buffer area / cell area       n/a       n/a       2.93%     2.93%
setup WNS at SS                    +0.4 ps   n/a       +7.3 ps   +18.9 ps
hold WNS at FF                     +0.7 ps   n/a       +6.7 ps   +6.0 ps
core_clk latency at SS, min/max    n/a       n/a       227/493   227/360
rx_clk latency at SS, min/max      n/a       n/a       225/295   225/289
=================================  ========  ========  ========  ========

The core_clk maximum of trees 3 and 4 is a macro clock pin. Among the flops
the latency at SS spans 260 to 350 ps, so the partition alone has about
90 ps of skew against the 100 ps allowed across the hierarchy, and its
insertion is well over the 220 ps planned. The gated subtrees reach their
flops about 50 ps before the ungated registers, which the tree builder delays
with five buffers to match the clock gates' own delay. Utilization after the
tree is 51.1% (cells, taps and macros over the core). Latencies are from
``report_clock_latency`` with placement parasitics; the flat insertion and
skew script was not yet run on these databases.

Tree 5 is the same tree setup after a new global placement (a free band over
the transmit input pins and the clock pin moved onto a track, see fec_module
global route 1 to 3). Its hold repair found 1,688 failing endpoints and
inserted 2,550 hold buffers. ``make clock-skew LEVEL=fec_module STAGE=cts``
on its ``4_cts.odb`` (placement parasitics, SS, late derate) reads:

::

   core_clk: 5294 sinks, latency 146.1 to 350.1 ps (mean 299.1), skew after offsets 75.1 ps
             at 5205 registers and macro pins, 89 clock gate pins at 146.1 to 211.8 ps
   rx_clk: 836 sinks, latency 118.4 to 291.7 ps (mean 273.6), skew after offsets 25.5 ps
             at 833 registers and macro pins, 3 clock gate pins at 118.4 to 173.5 ps

The partition's 350 ps of insertion leaves the top 250 ps for its trunk
under the 600 ps limit, against the 280 ps planned.
