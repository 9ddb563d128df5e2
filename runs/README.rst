Flow runs
=========

Each run that decided something has a record beside this table, under the
run's name. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty, from placement parasitics and ideal clocks unless a
record says otherwise. Hold is the worst slack at the fast corner, before any
hold repair for placement runs and after it for the tree and route runs.
Runs from fec_module clock tree 1 to fec_module sign-off 1 use the trial outline of 151.2 by
112.32 um for a partition (640.224 by 213.84 um for the die), from which the
outline of the RTL freeze was derived; fec_module route 2 and the runs after
it use the frozen outline.

==============================  ==========  ========  ========  =========  ========  ===  ==========
run                             stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)
==============================  ==========  ========  ========  =========  ========  ===  ==========
fec_module synthesis 1          synthesis   n/a       n/a       n/a        n/a       n/a  7,314
fec_module global placement 1   3_3 gpl     n/a       n/a       n/a        n/a       n/a  7,893
fec_module global placement 2   3_3 gpl     n/a       n/a       n/a        n/a       n/a  7,893
fec_module placement 1          3_5 failed  n/a       n/a       n/a        n/a       n/a  n/a
fec_module placement 2          3_5 placed  -14.7     -1,822    -8.6 FF    1.24      n/a  7,792
fec_module placement 3          3_5 placed  +87.2     0         -6.1 FF    1.32      n/a  7,796
fec_module early sign-off 1     --early     n/a       n/a       n/a        n/a       n/a  n/a
Flow checks on bad inputs       checks      n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec global placement 1  3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec placement 1         3_5 placed  -182.3    -145,167  -10.2 FF   1.29      n/a  90,125
CI flow check 1                 3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
CI flow check 2                 3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
CI flow check 3                 3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
fec_module clock tree 1         4 cts       +0.4      0         +0.7 FF    n/a       n/a  n/a
fec_module clock tree 3         4 cts       +7.3      0         +6.7 FF    n/a       n/a  n/a
fec_module clock tree 4         4 cts       +18.9     0         +6.0 FF    n/a       n/a  8,388
fec_module global route 1       5_1 grt     n/a       n/a       n/a        695       n/a  n/a
fec_module global route 2       5_1 grt     n/a       n/a       n/a        3         n/a  n/a
fec_module global route 3       5_1 grt     +1.8      0         n/a        0         n/a  n/a
fec_module detailed route       6 final     n/a       n/a       n/a        0         6    8,371
fec_module sign-off 1           signoff     -8.4      -9.9      n/a        n/a       6    8,371
holbaek_fec clock tree 1        4 cts       -338.5    -84,575   -131.1 FF  n/a       n/a  n/a
holbaek_fec global route 1      5_1 grt     n/a       n/a       n/a        239,226   n/a  n/a
holbaek_fec global route 2      5_1 grt     n/a       n/a       n/a        85,421    n/a  n/a
holbaek_fec global route 3      5_1 grt     n/a       n/a       n/a        63,690    n/a  n/a
CI with the frozen outline      3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
fec_module route 2 (frozen)     6 final     n/a       n/a       n/a        0         0    8,436
fec_module sign-off 2           signoff     +75.4     0         +3.0       n/a       0    8,436
holbaek_fec clock tree 2        4 cts       -161.3    -521      -66.3 FF   n/a       n/a  n/a
holbaek_fec global route 4      5_1 grt     n/a       n/a       n/a        0         n/a  n/a
holbaek_fec detailed route 1    5_2 failed  n/a       n/a       n/a        0         2    n/a
CI after the frozen partition   3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec clock tree 3        4 cts       -26.7     n/a       -55.4 FF   n/a       n/a  n/a
holbaek_fec global route 5      5_1 failed  n/a       n/a       n/a        stopped   n/a  n/a
holbaek_fec clock tree 4        4 cts       +0.9      0         -28.5 FF   n/a       n/a  n/a
holbaek_fec global route 6      5_1 grt     -83.1     -2,308    -73.3      0         n/a  n/a
fec_module IR ECO 1             stopped     n/a       n/a       n/a        n/a       641  n/a
holbaek_fec detailed route 2    6 final     n/a       n/a       n/a        0         0    n/a
holbaek_fec sign-off 1          signoff     -93.4     -2,070    -143.5 SS  n/a       0    n/a
CI after the top's sign-off 1   3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
CI with the new top grid        3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
fec_module route 3              6 final     n/a       n/a       n/a        0         0    8,670
fec_module sign-off 3           stopped     -24.9     -47       n/a        n/a       0    8,670
fec_module setup ECO 1          6 final     +10.1     0         n/a        n/a       n/a  8,670
fec_module sign-off 5           signoff     +15.5     0         +0.9       n/a       0    8,670
holbaek_fec grid 1              grid ECO    n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec set-back 1          5_1 failed  n/a       n/a       n/a        435,259   n/a  n/a
holbaek_fec sign-off 2          signoff     -88.6     -1,888    -83.0 SS   n/a       0    n/a
holbaek_fec IR check            signoff     n/a       n/a       n/a        n/a       n/a  n/a
CI with the setup ECO           3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
CI of the landing 6b17d28       3_3 gpl     n/a       n/a       n/a        n/a       n/a  n/a
fec_module sign-off 6           signoff     +15.5     0         +0.9       n/a       0    8,670
holbaek_fec rtl 1               rtl         n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec clock tree 5        4 cts       -23.0     -45       -96.2 FF   n/a       n/a  n/a
holbaek_fec global route 7      5_1 grt     -76.5     -9,821    -115.2     0         n/a  n/a
holbaek_fec set-back 2          5_1 grt     -113.7    -17,187   -92.5      0         n/a  n/a
holbaek_fec clock tree 6        4 cts       +0.2      0         +10.0 FF   n/a       n/a  n/a
holbaek_fec global route 8      5_1 grt     -98.5     -15,079   -37.3      0         n/a  n/a
holbaek_fec route 3, edge ECO   route       n/a       n/a       n/a        n/a       8/0  13,012
holbaek_fec sign-off 3          signoff     -63.4     -5,298    -116.0 SS  n/a       42   n/a
holbaek_fec global route 9      5_1 grt     -93.1     -12,327   -110.2     0         n/a  n/a
holbaek_fec clock tree 7, v2    5_1 grt     -80.4     -10,754   -53.6      0         n/a  n/a
holbaek_fec clock tree 7, v2m5  5_1 grt     -81.2     -3,362    -13.7      0         n/a  n/a
holbaek_fec clock tree 7, v3    5_1 grt     -83.2     -468      -31.6      0         n/a  n/a
holbaek_fec global route 10     5_1 grt     -79.4     -355      -32.8      0         n/a  n/a
holbaek_fec global route 11     5_1 grt     -19.5     -168      -1.2       0         n/a  n/a
make signoff 1                  stopped     n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec sign-off 4          signoff     -3.5      -8.5      -117.7 SS  n/a       0    12,971
holbaek_fec global route 12     5_1 grt     -14.8     -79       -4.1       0         n/a  n/a
holbaek_fec global route 13     5_1 grt     -1.4      -2        -0.7       0         n/a  n/a
holbaek_fec global route 14     5_1 grt     +0.2      0         -0.4       0         n/a  n/a
holbaek_fec global route 15     5_1 grt     -12.2     -12       -0.4       0         n/a  n/a
make signoff 2                  signoff     -42.0     -247      -19.2 FF   n/a       0    12,953
holbaek_fec sign-off 5          signoff     -58.2     -397      -29.6 FF   n/a       0    12,901
fec_module clock trees 6 to 9   4 cts       n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec clock tree 8        4 cts       n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec clock tree 8, nd1   5_1 grt     -9.2      n/a       -0.5 FF    0         n/a  n/a
holbaek_fec timing ECO 1        eco         +0.6      0         -2.4 FF    n/a       n/a  n/a
holbaek_fec clock tree 8, tr    5_1 grt     +0.8      0         0.0 FF     0         n/a  n/a
fec_module hold cells 2         5_1 grt     n/a       n/a       -35.4 FF   n/a       n/a  n/a
fec_module sign-off 7           signoff     +15.5     0         +0.9       n/a       0    8,670
holbaek_fec clock tree 8, tr    5 route     n/a       n/a       n/a        n/a       0    n/a
fec_module clock trees 10-17    4 cts       n/a       n/a       n/a        n/a       n/a  n/a
fec_module clock tree 17, gt    5_1 grt     +28.8     0         +7.6 FF    0         n/a  8,770
holbaek_fec timing ECO 2        eco         +8.6      0         +5.1 FF    n/a       n/a  n/a
fec_module clock tree 17, gt    6 final     +44.1     0         +3.4 FF    0         0    8,770
holbaek_fec sign-off 6          signoff     -54.5     -55       -2.0 FF    n/a       n/a  12,638
holbaek_fec sign-off 7          signoff     -54.5     -55       -2.0 FF    n/a       0    12,638
fec_module gt, part. sign-off   signoff     +50.2     0         +3.4 FF    n/a       n/a  n/a
holbaek_fec timing ECO 3        eco         +8.6      0         +10.0 FF   n/a       0    n/a
holbaek_fec sign-off 8          signoff     +5.5      0         -0.8 FF    n/a       0    12,680
holbaek_fec timing ECO 4        eco         +8.6      0         +10.0 FF   n/a       0    n/a
holbaek_fec sign-off 9          stopped     n/a       n/a       n/a        n/a       n/a  n/a
holbaek_fec sign-off 10         signoff     +12.2     0         +3.3 FF    n/a       0    12,694
CI of 36a47ab to 8245408        ci          n/a       n/a       n/a        n/a       n/a  n/a
make signoff 3, fec_module      signoff     +12.1     0         +2.2 FF    n/a       0    8,683
make signoff 3, holbaek_fec     signoff     +7.6      0         +3.4 FF    n/a       0    12,714
fec_module PHY inputs 2         5_1 grt     +0.2      0         +1.7 FF    0         n/a  n/a
fec_module rx tree 1            5_1 grt     n/a       0         +8.0 FF    0         n/a  8,559
holbaek_fec rtl 2               rtl         n/a       n/a       n/a        n/a       n/a  n/a
make signoff 4, fec_module      signoff     +16.8     0         -4.0 FF    0         0    8,653
make signoff 4, holbaek_fec     signoff     +1.0      0         +4.9 FF    n/a       0    12,663
fec_module timing ECO 1         eco         +16.9     0         +10.0 FF   n/a       1    n/a
make signoff 5                  5_1 failed  n/a       n/a       n/a        n/a       n/a  n/a
make signoff 6, fec_module      signoff     +9.8      0         +7.2 FF    n/a       0    8,667
make signoff 6, holbaek_fec     signoff     +17.3     0         +3.9 FF    n/a       0    12,671
make signoff 7, fec_module      signoff     +15.4     0         +8.1 FF    n/a       0    8,667
make signoff 7, holbaek_fec     signoff     +8.3      0         +4.5 FF    n/a       0    12,671
==============================  ==========  ========  ========  =========  ========  ===  ==========

The WNS and TNS of fec_module placement 2 and holbaek_fec placement 1 are all
scan-enable pins under a bound that the flow alone set. Their worst paths from
registers have +184.9 ps and +36.0 ps. Areas are of cells and macros without
taps, and that of holbaek_fec includes its partitions and replay memories.

fec_module sign-off 4, on the ECO's database, was stopped once its IR drop
had passed, because the pending row for that check would have failed the
run; fec_module sign-off 5 repeated it without the row. The WNS of the setup
ECO is the ECO's own figure at SS with the flow's extraction.

The hold figures of holbaek_fec clock trees 3 and 4 are the hold repair's
own, with its 10 ps margin; that of global route 6 is from global-route
parasitics in a separate session, and that of sign-off 1 its worst over
the corners (SS). Global route 5 was stopped after two rounds of extra
iterations.

The figures of holbaek_fec global routes 7 and 8 and set-back 2 are from
global-route parasitics in a separate session, hold at FF; the CI run of
6b17d28 checked the landing of the work before this table's last rows.
fec_module sign-off 6 is the rebuild of route 3 on a new machine. Global
route 9, the variants of clock tree 7 and global routes 10 to 15 are read
the same way. make signoff 1 stopped at the top's edge ECO; the areas of
sign-off 4, make signoff 2 and sign-off 5 are the top's standard cells
alone, without its partitions and memories; make signoff 2's row is its top's sign-off. make signoff 3 has a row for the sign-off of each level (its top's area is the top's standard cells alone, its partition's with the macros), and was stopped once and resumed in its own build (its record). make signoff 4's partition row is its failed sign-off (area with the macros), its top's row the top's sign-off, which failed only ``levels`` (the top's standard cells alone); the DRC column of fec_module timing ECO 1 is the router's one marker, on which the stage stopped, and its slacks are the stage's own before the route. make signoff 5 stopped in the partition's global route (GRT-0183). make signoff 6's partition row is its sign-off on the timing ECO's layout (area with the macros), its top's row the sign-off of the slew ECO's layout (the top's standard cells alone). make signoff 7's rows are read the same way; its top's row is the second pass, whose slew ECO also swapped the PHY receive port buffers to LVT (its record). The
DRC column of holbaek_fec route 3 gives the router's markers before and
after the edge ECO; that of sign-off 3 its shorts (routing check).
The clock tree runs of the partition (6 to 17) and of the top (8) are judged
by their clock figures, given in their records; clock tree 17's global
route (variant ``gt``, ``PARTITION_TREE=gate``) is read from global-route
parasitics in a separate session, its area with the macros. Timing ECO 2's
figures are its own after the repair, before its detailed route. The DRC
column of sign-off 6 is left open here: it found 45,735 markers beyond a
stock block's, all where the router's patches had been dropped (its
record). The WNS of clock tree 8's
global route is core_clk's, without the PHY input paths that the
partition's views of that build failed; the timing ECO's figures are its
own, with the final report's extraction, before its detailed route.

Overflow is the global placer's estimate of routing congestion at the end of
its routability passes for placement runs, where 1.0 is full, and the global
router's count of overflowing track segments for route runs (global routes 2
and 3 of the top were stopped after their first 5 extra iterations). The partition reached 1.32 with
6.3% of its tiles over capacity and could not reach its target, so it is
likely to be hard to route on M2 to M5.
