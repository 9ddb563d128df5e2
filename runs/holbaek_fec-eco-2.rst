holbaek_fec timing ECO 2
========================

The timing ECO (``make holbaek_fec-timing-eco``) on the routed layout of
clock tree 8 (variant ``tr``, after ``make holbaek_fec-edge-eco
EDGE_FROM=tr``, which found no marker and passed the database through), on
10 threads. The flow's view of that layout with its final report's
extraction, before the repair: setup +8.6 ps at SS, hold +0.7 ps at FF,
and three pins over the 320 ps slew limit, all in ``u_tx_frame``:

::

   g_column[0].u_logic/u_tx_frame/_1835_/Y  320.00  349.21  -29.21 (VIOLATED)
   g_column[3].u_logic/u_tx_frame/_1986_/Y  320.00  326.77   -6.77 (VIOLATED)
   g_column[3].u_logic/u_tx_frame/_1935_/Y  320.00  320.90   -0.90 (VIOLATED)

The repair is the same in every try below: 41 hold buffers for the 5 ps
hold margin (worst hold +0.7 to +5.1 ps), no setup repair needed, two
``INVx1`` drivers one size up, and, for ``_1835_``, an ``OAI21x1`` that is
the largest of its family, a ``BUFx4`` beside it that takes its net
(``tx_data[774]``, into ``u_module0/tx_data[6]``): no pin is then left
over the limit in the flow's view. 42 cells are added and 2 resized; the
other 67,666 are held in place.

==========  ===============================================  ==========================================
try         what happened                                    change that followed
==========  ===============================================  ==========================================
1           the hold repair took ``HB4xp67``, which the      the flow's cell bars set in the script
            flow bars: the stage had not set the bars, as    (``set_dont_use``), and a buffer for a
            each stock step does; the router stopped         driver without a larger size
            10 min in on ``DRT-1231`` (pin without access
            point) at two register pins of column 1's
            ``u_rx_deliver`` (``SE``, ``D``)
2           ``BUFx2`` hold buffers; the same two pins,       the nets of pins that the router
            same stop; neither net was touched, and no       reports so lose their wires too,
            new cell stands within 6 um of them; the         and the make stage tries again
            layout's stored access points include both       (up to five tries)
3           both nets rerouted; the router passed them,      stopped by hand
            then stopped at 40% of its first pass on a
            third pin (column 2 ``u_tx_buffer``, ``SE``)
4           three nets rerouted; the first pass ended        stopped by hand after the third pass;
            with 589 markers (M1 spacing 171, M2 spacing     the whole top is routed again from its
            341, M2 shorts 26), the second with 530, the     guides (``ECO_ROUTE_ALL``, the stage's
            third at 525, each pass 17 to 21 min over the    default)
            whole die
5           every signal wire removed (73,930), the whole    none: the stage's result, variant
            top routed from its guides: 25,566 markers       ``timing``
            after the first pass, 3,071, 1,832, 33, 4, 4,
            then 0, in 66 min 12 s on 10 threads (27.1 GB
            at its peak)
==========  ===============================================  ==========================================

The markers of try 4 did not fall with the passes and sit on M1 and M2,
which the signal routing of the top does not use on M1: they are spacing
between cell shapes and wires that the kept routing had placed before the
new cells came. Routing every net again from its guides is what the top's
stock route does, and it converged to no marker on this layout (clock
tree 8, 71 min on 10 threads).

The flow's view of try 5's result, with the layout's own extraction at
both corners (``timing_eco: routed`` in the stage's log): setup +7.6 ps at
SS, hold +1.4 ps at FF, and no pin over the slew or capacitance limit. The
stage took about 85 minutes with its final report and stream. Sign-off's
view of it is holbaek_fec sign-off 6.

Sign-off 6 of try 5's layout failed routing, DRC and LVS, because the
stage had written its database after its own extraction, which drops the
router's patches (``runs/holbaek_fec-signoff-6.rst``). Try 6 ran the same
stage with the database written before the extraction (``make
holbaek_fec-timing-eco TIMING_FROM=edge NUM_CORES=10``, into a variant of
its own, then renamed ``timing``), in 103 min with the final report and
stream. It repeated try 5 exactly: the same 42 cells and 2 resizes, the
same markers after each pass of the router (25,566, 3,071, ..., 0), and
the same figures in the flow's view (setup +7.6 ps, hold +1.4 ps). Its DEF
has no wire end of the kind that the stream of try 5 lost
(``def_wire_ends: 0``), and KLayout's reader gave no "short-edged" warning.
