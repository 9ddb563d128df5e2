fec_module rx tree 1 (ungated rx registers without delay buffers, global route)
===============================================================================

The partition's rx_clk tree, as the tree builder leaves it on make
signoff 3's flow (read on make signoff 3's final partition with an odb
walk of the rx_clk net):

::

   rx_clk -> delaybuf_2_rx_clk -> delaybuf_3_rx_clk -> delaybuf_4_rx_clk -> clkbuf_regs_1_rx_clk -> rx_clk_regs (ungated registers)
          -> clkbuf_0_rx_clk -> clkbuf_1_1__f_rx_clk -> u_rx_syndrome/u_syndrome_gate (ICG) -> syndrome_clk tree
                             -> clkbuf_1_0__f_rx_clk -> u_rx_syndrome/u_header_gate/delaybuf_0_rx_clk, delaybuf_1_rx_clk
                                                     -> u_rx_syndrome/u_holding_gate (ICG) -> holding_clk tree

The three BUFx24 delay buffers ahead of the ungated registers, the
``beat_data`` registers behind the PHY receive inputs among them, only
balance that branch against the gated ones. Every PHY input's hold
padding must match them, since its early budget counts from the rx_clk
edge at the pin.

The trial, in a scratch clone of 8245408 (``/var/cache/holbaek/rxshort``, not
committed), with the late PHY budget of 390 ps of fec_module PHY inputs 2:
after the tree and before the repair (``flow/fec_module/clock.tcl``), the
chain of ``delaybuf_*_rx_clk`` on the rx_clk net was taken out by odb and
``clkbuf_regs_1_rx_clk`` driven from rx_clk itself (the run's log: ``rx
trial: removed delaybuf_2_rx_clk``, ``_3_``, ``_4_``). ``make fec_module-grt
NUM_CORES=6`` then ran through global route, and ``make clock-skew
LEVEL=fec_module STAGE=cts SKEW_ODB=.../5_1_grt.odb`` read the clock on the
global-route database with placement parasitics, as on make signoff 3's:

=================================  =====================  =====================
figure                             make signoff 3         trial
=================================  =====================  =====================
hold buffers after the tree        6,360                  4,575
hold-named cells at global route   6,215 (453.3 um2)      4,506 (328.7 um2)
standard-cell area                 7,746.7 um2            7,623.0 um2
utilization at global route        56.64%                 55.84%
setup at global route's repair     75 endpoints repaired  none to repair
hold at global route's repair      +8.0 ps                +8.0 ps
rx_clk latency (placement RC)      120.0 to 293.0 ps,     121.4 to 285.2 ps,
                                   mean 273.6             mean 248.8
rx_clk skew                        28.4 ps                87.4 ps (limit 80)
core_clk latency                   141.1 to 355.9 ps      the same
=================================  =====================  =====================

So the partition's hold padding falls by 1,785 buffers and its
utilization by 0.8 points, inside the own check's window of 52 to 56% but
still over the 54% target, and with the late budget of 390 ps both setup and
the 8 ps hold margin are met at global route. But the ungated registers are
now clocked at 197.9 ps while the gated holding registers stay at 285.2 ps
(``u_rx_syndrome/holding_header[2]``), and the rx skew of 87.4 ps misses its
80 ps limit. The gated branches (the syndrome and holding gates with their
trees, and the header gate's two delay buffers) must be made shorter in the
same step, so that the whole rx tree comes near the 150 ps that the
specification's clock section plans for it. Neither a detailed route nor a
sign-off was run on this trial, and no top was built on it.

A second trial (``/var/cache/holbaek/rxshort2``, also not committed) took
out every ``delaybuf_*_rx_clk`` of the tree, the header gate's two as well,
with the same budget. It inserted 4,520 hold buffers after the tree and
149 at global route, with no setup to repair, and read rx_clk at 121.4 to
286.1 ps (mean 248.0) with 88.3 ps of skew: the three clock gate pins came
to 121.4 to 125.5 ps, but the latest registers are still
``u_rx_syndrome/holding_header``, which hang on the holding gate's own
tree, about 160 ps from its gate. That subtree is what a shorter rx tree
must shorten.
