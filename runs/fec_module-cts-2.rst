fec_module clock tree 6 to 9
============================

The partition's tree reaches its latest core_clk sink at 347.3 ps at SS on
the final layout of fec_module sign-off 6, against a plan of 280 ps, with
81.3 ps of skew. The path to the latest registers was read on that layout
with its SPEF (``report_checks -format full_clock_expanded``):

::

   core_clk (in)                              21.6
   clkbuf_0_core_clk        BUFx24  f/o 2     58.1
   clkbuf_1_1__f_core_clk   BUFx24  f/o 4     96.2
   delaybuf_5_core_clk      BUFx24  f/o 2    133.1
   clkbuf_leaf_8_core_clk   BUFx24  f/o 4    168.2
   g_solver[1] u_icg        ICGx1            208.2
   clkbuf_0_..solver_clk    BUFx24  f/o 16   250.8
   clkbuf_4_15_0_..         BUFx24  f/o 11   291.5   (register CLK 291.7)

   core_clk (in)                              14.8
   delaybuf_19 .. _22, clkbuf_regs_0          138.0   (five BUFx24 on single loads)
   clkbuf_0/1_1/2_3 of core_clk_regs         222.3
   clkbuf_leaf_21_core_clk_regs  f/o 26      290.5   (u_tx_encoder/tx_data_q[71] 295.0)

Of the 5,534 core_clk sinks, 659 registers are ungated. The other 4,786
hang behind 89 clock gates, which the tree builder clusters in groups of up
to four and reaches through four levels, one of them a delay buffer, at 171
ps; each gate and two levels below it add 120 ps more. The ungated register
tree needs three levels, so the builder delays its root by five BUFx24
(about 115 ps) to meet the gated registers. The decode buffer macros'
clock pins, hung on the register tree's second-to-last level with a buffer
of their own, come 50 ps after the registers. rx_clk shows the same
pattern with three gates and four delay buffers ahead of its register tree
(latest sink 273.2 ps, plan about 150 ps).

Trials, each the tree step alone from the placed database of fec_module
sign-off 6 on 3 threads with the delay cells allowed, judged with
``make clock-skew STAGE=cts`` (placement parasitics, M5 clock wires):

===================================  ==========  =========  =======  ==========  ============
trial (tree builder options)         core_clk    core_clk   core     rx_clk      hold cells
                                     latest      mean       skew     latest      inserted
===================================  ==========  =========  =======  ==========  ============
stock list, placed (base)            355.9       309.0      74.0     293.0       n/a
ct1: gates clustered 16 at 100 um    351.6       302.9      83.6     293.0       2,029
ct2: gates clustered 32 at 160 um    402.0       339.8      99.6     293.0       2,095
ct3: -no_insertion_delay             373.9       312.2      182.1    337.2       939
ct4: -delay_buffer_derate 0.5        355.9       309.0      74.0     293.0       1,981
===================================  ==========  =========  =======  ==========  ============

Larger gate clusters (ct1, ct2) left the four levels above the gates in
place and lengthened the wires below them. Without the insertion delays
(ct3) the builder stopped delaying the ungated registers, but it did not
reach the gates any sooner, so skew rose to 182 ps. The derate (ct4)
changed nothing. None of these options shortens the gated path, which
sets the latency: a shorter tree needs the gates reached in two levels and
the large gated groups (256 registers) built in two, which the tree builder
does not offer, so that would be a hand-built gate tree. The partition keeps
the stock tree. The hold cell count of ct1 and ct4 (about 2,000 HB cells,
against 6,099 BUFx2 with the stock list in fec_module hold cells 1) came
with the flow's new cell list, which the partition now builds with.
