holbaek_fec placement 1
=======================

With the partitions placed on the track grid below the north edge,
``make holbaek_fec-gpl`` passed its placement checks (12 min 26 s from
synthesis), the floorplan check passed all 46 items (73.4% of the
122,851 um2 core, every pin on its side, chains 0-15 through the partitions
and 16-19 stitched), and ``make holbaek_fec-place`` reached ``3_place.odb``
3 min 14 s later. Timing with placement parasitics and ideal clocks, the
partitions timed by their views from placement run 3:

=====================================  ===========  ==========
figure                                 slow         fast
=====================================  ===========  ==========
setup WNS, every path                  -182.3 ps    +233.2 ps
setup TNS, every path                  -145,167 ps  0
setup WNS, paths from registers        +36.0 ps
hold WNS (before the tree and repair)  +16.8 ps     -10.2 ps
=====================================  ===========  ==========

Every failing endpoint is a scan-enable pin, under the flow's own bound of one
period on ``scan_en``, whose tree from the south-west corner to 20,000 pins
across the die took 1.1 ns. The bound now equals the shift period, the only
mode in which the scan controls switch. The worst paths from registers are
``scan_out[17]`` (36 ps, the chain's last flop far from its pin) and
``u_module0/core_srst_n`` (62 ps). The placer's congestion estimate was 1.29.

``signoff run signoff/holbaek_fec.toml --early`` on this database, with the
partition's views, passed lock, placement, exceptions, constrained and sdc in
4 min (with a design description written for the run).

The top is far over its planned size: 61,187 cells against the estimate of
14,000 (the size limit of 28,000 allows 42,000 in the synthesized netlist).
Each module's column holds 5,795 cells of transmit buffer (10 beats), 4,600
of receive FIFO (8 beats) and 3,040 of framing. The tree, repair and routing
were not run at the top.
