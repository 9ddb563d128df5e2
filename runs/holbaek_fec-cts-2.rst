holbaek_fec clock tree 2 (tries 1 to 5)
=======================================

The top's second tree, on the frozen outline (628.128 by 209.52 um), from
its placed database (synthesis, floorplan and placement of commit 9bdd9a7's
RTL with the partition's views written from its tree database,
``make fec_module-views VIEW_ODB=.../4_cts.odb``). Each try is the CTS stage
alone on the same placement, 6 threads, about 11 minutes.

Partition clock pins on a trunk of the top's own
------------------------------------------------

Clock tree 1 let the tree builder put the partitions' ``core_clk`` pins and
the strip's clock gates on one tree; it clocked the strip's registers 130 ps
after the partitions' and up to 950 ps from the port. Now the four pins come
off before the tree builder runs (``flow/holbaek_fec/tree.tcl``), which then
clocks the strip alone, and ``flow/holbaek_fec/clock.tcl`` hangs them on a
trunk of 17 ``BUFx24`` (``clock::build_trunk`` in ``flow/lib/clock.tcl``):
from the port up the west edge into the channel between the strip and the
partitions, east to the die's middle, then branches of equal length to each
half's middle and to each pin, at most 120 um between buffers. The side that
is clocked earlier then gets ``BUFx4`` delay at its root until the strip's
registers and the partitions' (pin plus the mean arrival inside the
partition, from its views) meet at SS:

::

   clock: balance 0: strip registers 561.7 ps, partition registers 674.7 674.3 673.7 673.2 ps, gap 112.3 ps
   clock: balance 4: strip registers 660.6 ps, partition registers 674.0 673.6 673.0 672.5 ps, gap 12.7 ps
   clock: balance 5: strip registers 684.7 ps, partition registers 674.0 673.6 673.0 672.5 ps, gap -11.4 ps
   clock: the earlier side changed, which ends the balance

Try 1 stopped the balance only within 10 ps; one buffer is about 24 ps, so it
went back and forth between the sides and was stopped. The balance now ends
when the earlier side changes.

The trunk reaches the partition pins after about 400 ps at SS (nine buffer
stages of about 45 ps on 603 um from the south-west pin), and the partition
adds 275 ps on average (its views from the tree database), so the registers
of both levels are clocked about 675 ps from the port, over the limit of
600 ps. The planned 280 ps trunk would need about half of that delay per um.

Hold
----

=====  ==============================================  ========  =========  ==========  ============
try    change                                          hold WNS  endpoints  buffers     after repair
=====  ==============================================  ========  =========  ==========  ============
2      replay memory clock one level above the leaf    -700 ps   27,715     5,253 (8%)  -79 ps
3      memory clock two levels above the leaf          -618 ps   27,392     5,255 (8%)  -74 ps
4      no hold on scan_en and scan_mode in the flow    -101 ps   24,626     5,253 (8%)  -74 ps
5      level balancing, margin 10 ps, up to 12%        -101 ps   4,891      7,881       -66 ps
=====  ==============================================  ========  =========  ==========  ============

Endpoints are those under the flow's hold margin (20 ps to try 4, then
10 ps) at the start of repair. In try 2 the replay memories' clock buffers
hung one level above the nearest register's leaf buffer, and the wire to
them took 130 ps at FF, so the memories were clocked 75 to 130 ps after the
registers that feed them (``ce_in`` -700 ps). In try 3 the repair started
on ``u_apb/u_request_sync/stage1`` ``SE``: the flow's SDC counted
``scan_en`` from the ideal clock edge, so every scan enable pin missed hold
by the insertion delay; no mode times that hold (function holds it at 0,
shift at 1). In try 4, of the 1,505 endpoints below zero at FF after repair,
1,028 were the adapter's transmit data inputs (``u_tx_buffer/in_data``):

::

   adp_tx1_data[125] (in), counted from the register nearest the mean:
     g_column[3].u_logic/u_tx_buffer/g_entry[7].entry[109]/CLK   397.4 ps (FF)
   capture g_column[1].u_logic/u_tx_buffer/in_data[125]/CLK     449.9 ps (FF)
   slack -55.9 ps

The gated ``in_clk`` subtrees of the strip come about 53 ps after the
register that ``at_mean_arrival`` picks, so each of these inputs needs about
five hold buffers. Level balancing (try 5) left the strip's mean arrival as
it was (561.7 ps before the balance). The repair stopped at its buffer
allowance each time with the adapter inputs still short; the rest stands in
the sign-off reports.

Setup
-----

58 endpoints missed setup after the tree, 6 after repair: ``scan_out[12]``
to ``scan_out[15]`` at -161 ps. Their chains end in partition 3, whose scan
pins stand 500 um from the scan ports at the south-west corner, and the
partition's own 400 ps output budget for them leaves the top only part of
the 400 ps of the top's budget.

Figures
-------

=======================================  ==============================================
figure                                   try 5
=======================================  ==============================================
trunk buffers                            17 ``BUFx24``, 5 ``BUFx4`` at the strip's root
strip registers' mean at SS              684.7 ps (placement parasitics)
partition registers' mean at SS          674 ps (pin plus 275.3 ps)
setup WNS after repair (SS)              -161.3 ps, 6 endpoints (scan outputs)
hold WNS after repair (FF)               -66.3 ps (adapter inputs)
hold buffers                             7,881 (+0.7% area)
=======================================  ==============================================

Flat clock check
----------------

``make clock-skew LEVEL=holbaek_fec STAGE=cts`` reads the top's and the
partition's tree databases flat (placement parasitics, SS with the late
derate) and measures every sink across the hierarchy:

::

   FAIL insertion: core_clk latest sink 842.3 ps (g_column[3].u_logic/u_tx_frame/event_replay$_SDFF_PN0_/CLK), limit 600 ps
   FAIL skew: core_clk 167.2 ps after offsets, from u_module3/g_solver[3].u_solver/delta[29]$_DFF_P_/CLK to g_column[3].u_logic/u_tx_frame/event_replay$_SDFF_PN0_/CLK, limit 100 ps
   PASS insertion: rx_clk0 latest sink 292.0 ps (u_module0/u_decode_buffer/g_bank[0].u_regfile/wclk), limit 350 ps
   PASS skew: rx_clk0 26.7 ps after offsets, from u_module0/u_rx_syndrome/syndromes[53]$_DFF_P_/CLK to u_module0/u_decode_buffer/g_bank[0].u_regfile/wclk, limit 80 ps

(``rx_clk1`` to ``rx_clk3`` read the same as ``rx_clk0``; ``apb_clk``
reaches its registers in 177 to 193 ps.) The ``core_clk`` sinks spread from
675 ps (partition 3's solver registers) to 842 ps (the transmit framers'
registers of columns 1 and 3): balancing the means leaves the strip's own
spread of gated against ungated branches over 620 um, which the tree
builder does not close.

