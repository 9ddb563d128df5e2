holbaek_fec clock tree 6 and global route 8
===========================================

The top with the partitions set back 2.16 um and the PHY port buffers in
the band (holbaek_fec set-back 2, now the flow's default), and with the
views of the rebuilt, signed-off partition (fec_module sign-off 6: core_clk
arrival inside 246.5 ps at SS and 156.8 ps at FF): ``make holbaek_fec-final
NUM_CORES=10`` from synthesis. Its tree step ran with the clock wires
estimated on M5, as in tree 5; a second tree step with the M7 estimate, on a
copy of the same placement (variant ``m7``, 4 threads, 7 min 26 s), was
run beside it.

=====================================  ======================  ======================
after the tree step                    M5 estimate (tree 5b)   M7 estimate (tree 6)
=====================================  ======================  ======================
strip registers before the balance     628.8 ps                545.8 ps
partitions' registers (SS)             700.0 to 702.4 ps       643.0 to 644.5 ps
delay buffers at the strip's root      3                       4
90 gates' groups against ungated (SS)  -116.8 to +10.4 ps      -75.6 to +15.9 ps
90 gates' groups against ungated (FF)  -84.4 to -4.4 ps        -64.3 to -4.1 ps
setup after repair                     -29.9 ps (1 endpoint)   +0.2 ps
hold endpoints before repair           7,435 (-217.4 ps)       5,466
hold after repair                      -147.3 ps, RSZ-0064     +10.0 ps (the margin)
hold buffers                           703                     12,362
=====================================  ======================  ======================

With the M5 estimate the hold repair worked a buffer at a time on
``u_registers/g_module[2].u_corrected/high_next[0]`` (-183.5 ps) and left
it; with M7 it finished. The first run was stopped early in its detailed
route, the M7 tree step's database took the place of its tree step
(``4_1_cts.odb``, ``4_cts.sdc``), and ``flow/holbaek_fec/setup.tcl`` went
back to M7, so that ``make`` builds this tree from the committed files.
The M7 estimate stays below the routed wires' delay (the final tree of
sign-off 2 read 112.3 ps of clock slew at TT); that is left to the next
tree.

Global route 8 had no overflow (M2 25.04%, M3 25.42%). With global-route
parasitics in a separate session: setup -98.5 ps at SS (the replay memory
of column 1, ``wd_in``, whose clock pin hangs two levels above the leaf),
hold -6.7 ps at SS and -37.3 ps at FF (``u_rx_deliver`` pointers and
counters of columns 0 and 1). Global route 7 (M5, ports on the pins) had
read -76.5, -106.3 and -115.2 ps. Detailed route started from here.

Replay memory clock pins one level lower
----------------------------------------

The setup misses at ``wd_in`` point at the memories' early clock. A third
tree step on the same placement (variant ``m7a1``, the M7 estimate, the
memories' clock buffers hung one level above the leaf in place of two)
started setup repair from 37 endpoints instead of 150 and ended at
+0.8 ps, but its hold repair stopped at the memories' own inputs:

::

   final |       0 |   12827 |            0 |    +1.5% | -27.899 | -687.258 | g_column[0].u_logic/u_tx_frame/u_ram/u_macro/wd_in[43]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The memories need 50 ps of hold at every input; the flow keeps two levels.
A step between the two (a delay cell on the memory's clock buffer) is not
tried yet.
