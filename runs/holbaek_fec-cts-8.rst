holbaek_fec clock tree 8
========================

The flat clock check on the final layouts of make signoff 2 read core_clk's
latest sink at 764.3 ps and 166.7 ps of skew, against 600 and 100 ps. The
run records gave three causes: the trunk reached the partition pins after
about 400 ps in stages of at most 120 um, the partition tree takes up to
347 ps to its latest sink, and the strip hung on a tree of its own from the
port, balanced against the partitions only at its root, so the two shared
nothing but the pin (strip registers at 614 to 751 ps at global route 10).

The tree is rebuilt as one trunk from the pin to four taps in the channel,
one under each partition pin (``clock::build_taps`` in ``flow/lib/clock.tcl``):
a root beside the pin, two stages to the middle of the die, one to each
half's middle and one to each tap, ``BUFx24`` in stages of at most 170 um.
Each tap drives its partition pin and two roots of its strip column, one
for the column's clock gates and one for its ungated registers; the strip's
sinks go to the tap nearest them along x. The tree builder is given only
those roots and the gates' outputs (``-clk_nets``). Afterwards each
column's ungated registers are delayed to meet its gated ones, and then the
column or the partition pin to meet the other, with the partition's inner
mean from its views.

The reset pipeline now has an instance a destination
(``hb_reset_ctrl``), so synthesis keeps the nine apart; the netlist of
synthesis ``rs1`` holds nine ``reset_pipe`` instances where it held one
register pair before.

Tree step (variant ``rt``: the new RTL placed with the partition views of
fec_module sign-off 6; placement parasitics, clock wires estimated on M7):

::

   clock: trunk of 9 buffers from core_clk to four taps in the channel at 94.2 um
   clock: column 0: 35 clock gates, 604 other sinks
   clock: column 1: 19 clock gates, 183 other sinks
   clock: column 2: 18 clock gates, 177 other sinks
   clock: column 3: 18 clock gates, 118 other sinks
   clock: column 0, gated against ungated 0: gap +100.4 ps      (4 BUFx4 later: -3.8 ps)
   clock: column 0 against u_module0 0: gap +15.1 ps
   clock: column 0 against u_module0: the last delay would leave -40.1 ps, taken out again
   clock: core_clk at slow: 1082 ungated registers at 560.3 ps, 90 gates from -43.4 to +26.8 ps

The first balance loop stepped past its target on both sides in turn and
was stopped; a step that makes the other side earlier now stays only if it
brings the two closer. The flat clock check after the tree (``make
clock-skew STAGE=cts``, with the partition's tree step of fec_module
sign-off 6):

==============================  ================  ====================
core_clk, SS                    make signoff 2    clock tree 8 (rt)
                                (final layouts)   (after the tree)
==============================  ================  ====================
latest sink                     764.3 ps          651.2 ps
skew after offsets              166.7 ps          114.4 ps
partition pins (trunk)          about 400 ps      about 295 ps
strip registers (mean)          614 to 751 ps     560 ps
==============================  ================  ====================

The latest sinks are the partitions' decode buffer read clocks, 355 ps
inside the partition at this stage; the earliest are shared registers of
column 0 (``u_registers/replay_timeout``, 536.8 ps).

Global route, from the tree step of the same placement rebuilt with the
partition of this work (``base`` in the build of this run):

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (411, 153) usage=65444 limit=3300

The edge lies beside tap 1, and 65,444 is an unsigned underflow. The trunk
rule then had the M6 and M7 width of 0.16 um (the next entry of their width
tables) besides the wider spacing. On the same tree database, the trunk's
nets with the spacing alone (``nd1``) and with no rule (``nd2``) both
routed without overflow, so the rule keeps the spacing only. ``nd1`` after
the flow's repair after global route, with global-route parasitics:

=====================  ==================  ==================
                       global route 15     clock tree 8, nd1
=====================  ==================  ==================
overflow               0                   0
core_clk setup (SS)    -14.8 ps            -9.2 ps
hold (FF)              -0.4 ps             -0.5 ps
PHY inputs setup (SS)  met                 -152.1 ps
=====================  ==================  ==================

The PHY input misses (``u_module3/phy_rx_data[40]`` and 936 more) come from
the partition's views, not from the top: the partition's early PHY input
budget, written from the pin with ``-add_delay``, had taken its late budget
off the mean arrival too, and its hold repair then delayed the inputs past
their setup (its sign-off read -174.2 ps at SS with the budgets as written).
The partition's budgets now share one reference (fec_module hold cells 2),
and the layout of fec_module sign-off 6 meets them, so the top was built
again on that partition's views (variant ``tr``, from synthesis, with the
partitions' last reset stages placed beside their pins):

=====================  ==================  ==================
                       global route 15     clock tree 8, tr
=====================  ==================  ==================
overflow               0                   0
setup WNS (SS)         -12.2 ps            +0.8 ps
hold WNS (FF)          -0.4 ps             0.0 ps
hold buffers (tree)    n/a                 8,272 (+275 after global route)
=====================  ==================  ==================

After its tree step the flat clock check read the same as ``rt``: core_clk
from 423.4 to 651.1 ps (mean 594.9 ps) with 114.9 ps of skew, the latest
sink a decode buffer's read clock in ``u_module1``.

The detailed route of ``tr`` on 10 threads took 71 min and ended with 0
violations (25,485 after the first pass, 3,137 after the second). On its
final report's extraction, with the partition's netlist and parasitics
from fec_module sign-off 7, the flat clock check (``make clock-skew
STAGE=final``) read:

::

   core_clk: 42300 sinks, latency 410.3 to 631.1 ps (mean 579.8), skew after offsets 104.5 ps
   FAIL insertion: core_clk latest sink 631.1 ps (u_module0/u_decode_buffer/g_bank[0].u_regfile/rclk), limit 600 ps
   FAIL skew: core_clk 104.5 ps after offsets, from g_column[2].u_logic/u_tx_frame/u_ram/u_macro/clk
        to u_module0/u_decode_buffer/g_bank[0].u_regfile/rclk, limit 100 ps
   rx_clk0: 836 sinks, latency 139.3 to 307.3 ps (mean 291.0), skew after offsets 26.5 ps

=======================  ======================  ======================
core_clk, SS             make signoff 2 (final)  clock tree 8, tr routed
=======================  ======================  ======================
latest sink              764.3 ps                631.1 ps
skew after offsets       166.7 ps                104.5 ps
=======================  ======================  ======================

The same extraction in the flow's timing (both corners, the flow's SDC)
read setup +8.6 ps at SS and hold -1.8 ps at FF at one endpoint
(``g_column[0].u_logic/u_tx_buffer/in_valid``), with 3 pins over the slew
limit (worst ``g_column[0].u_logic/u_tx_frame/_1835_/Y``, 349.2 ps), the
classes that the timing ECO repairs.

Both ends of the skew are macro clock pins: a replay memory, clocked from
two levels above its registers without a planned offset, and a decode
buffer's read clock, 50 ps after its partition's registers. The layout has
had neither the edge ECO, the timing ECO nor a sign-off; the sign-off's own
extraction can move these figures.
