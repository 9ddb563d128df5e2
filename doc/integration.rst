Holbaek-FEC integration
=======================

Holbaek-FEC is delivered as one hardened block, ``holbaek_fec``, which
contains its four module partitions (``fec_module``, ``u_module0`` to
``u_module3`` from west to east) as hardened blocks of their own. The
retimer places two of them, one for each long-reach x64 link. Each block
faces the four PHY modules of its link on its north edge and the die
adapter on its south edge, and takes its core clock, resets, APB and scan
at the southwest corner, on the west edge.

The figures below come from the final layouts of make signoff 7
(``make signoff`` on a clean checkout), on the RTL with the two-stage reset
pipelines: the top of variant ``slew`` (the flow's top after the edge,
timing and slew ECOs) and the partition of variant ``timing`` (after its
setup and timing ECOs). Both end ``SIGNOFF PASS``. No release was made
from them. The block is not signed off against its specification: flat
timing across the hierarchy misses setup at the partitions' PHY receive
inputs, the flat core_clk insertion misses its target, and the
partition's utilization is over its target (see What was not checked). Figures measured for these notes name the make target that
produced them and the layout that it read. Figures that rest on the
typical-only models of the memory macros are marked as estimates.

Outline and pins
----------------

The block is a rectangle of 628.128 by 209.52 um (``CLASS BLOCK``, origin
at the southwest corner). A partition is 148.176 by 108 um and stands
2.16 um below the north edge. Every signal pin stands on the block's edge.

=====  ==========================================  =======  ===========================================
edge   pins                                        layers   position (um, along the edge)
=====  ==========================================  =======  ===========================================
north  ``phy_rx<m>_data``, ``_valid``, ``_start``  M3, M5   module 0 at 10.2 to 113.2, module 1 at 168.7
                                                            to 271.8, module 2 at 327.3 to 430.3,
                                                            module 3 at 485.8 to 588.9
north  ``rx_clk<m>``                               M3       113.2, 271.7, 430.2, 588.8, at the east end
                                                            of each receive group
north  ``phy_tx<m>_data``, ``_valid``, ``_start``  M3, M5   132.7 to 149.6, 291.3 to 308.1, 449.8 to
                                                            466.7, 608.4 to 625.2
south  ``adp_tx<m>_*``, ``adp_rx<m>_*``            M3, M5   module 0 at 37.4 to 124.4, module 1 at
                                                            196.0 to 274.7, module 2 at 354.5 to 440.2,
                                                            module 3 at 513.0 to 597.9
west   ``core_clk``, ``apb_clk``, the resets,      M4       42.7 to 79.9 from the south edge
       ``apb_*``, ``scan_*``
=====  ==========================================  =======  ===========================================

The PHY pins of module m stand directly above the PHY pins of partition m,
and the adapter pins of module m stand under its column of the top's strip,
off the span of its replay memory. The exact shapes are in the LEF
abstract. ``make handoff`` checks the abstract against the netlist: every
one of the 4,263 port bits has exactly one pin, 2,625 on M3, 131 on M4 and
1,507 on M5 (the hand-off of make signoff 7).

Layers
------

The top routes signals on M2 to M7 and the partitions on M2 to M5, with M1
and M2 rails in the standard-cell rows. M8 and M9 carry the top's power
mesh. The abstract obstructs M1 to M9 over the whole block, so the retimer
routes nothing over it. Its obstructions end at x = 627.048 um, 1.08 um
short of the east edge, and at y = 209.543 um, 0.023 um past the north
edge. Both come from ``write_abstract_lef`` and should be kept in mind
where a neighbour abuts the block.

Power
-----

The block has one supply, VDD, and one ground, VSS. Their pins are the M9
straps of the top's mesh, 1.8 um wide at a pitch of 6.4 um for each rail,
from the south edge to the north edge (97 VDD and 98 VSS shapes). The
retimer's bumps feed them. Sign-off places the bumps in five rows 43.2 um
apart, VDD and VSS alternating every 32 um along a row and swapping places
from one row to the next, and feeds each rail's strap under a bump's 16 um
pad at eight points. A retimer whose bump map differs must repeat the IR
analysis.

The static IR drop limit of 3% is shared as 2.2% at the top and 0.8% in
a partition, and the drops of the two levels add.

===============  ====  =====  =====  ====================================================
level            rail  drop   share  worst point, run
===============  ====  =====  =====  ====================================================
``holbaek_fec``  VDD   1.81%  2.2%   ``u_module1`` (234.8, 152.6), make signoff 7
``holbaek_fec``  VSS   1.88%  2.2%   ``u_module0`` (76.2, 152.3), make signoff 7
``fec_module``   VDD   0.56%  0.8%   a solver clock buffer (74.9, 66.7), make signoff 7
``fec_module``   VSS   0.72%  0.8%   a syndrome clock buffer (74.9, 88.6), make signoff 7
===============  ====  =====  =====  ====================================================

Taken at each level's own worst point, the drops add to 2.37% on VDD and
2.60% on VSS, within the limit of 3%. Sign-off's power
run, on the testbench's sustained workload at TT and 0.7 V, gives 266.2 mW
for the block (make signoff 7), or 380 mA of supply current, of
which each partition draws 47.59 mW, or 68 mA (make signoff 7). The
memory macros account for 233.9 mW of the total, from their Liberty models
and the 2 mW for each ``fakeregfile_64x64`` and 8 mW for each
``fakeram7_256x256`` that the limits assign them, so the power and IR drop
are estimates. The activity comes from a simulation without cell delays,
so glitch power is left out.

Clocks
------

=============  ========  ===========================  ==========================================
clock          period    pin                          sinks
=============  ========  ===========================  ==========================================
``core_clk``   1.0 ns    west edge                    the top's strip and every partition
``rx_clk<m>``  1.0 ns    north edge, above module m   partition m's syndrome logic and the write
                                                      side of its decode buffer
``apb_clk``    10 ns     west edge                    the APB interface
=============  ========  ===========================  ==========================================

In the ``shift`` mode every clock runs at 100 MHz from its own pin. The
clocks are asynchronous to each other. The PHY's and the adapter's trees
must match this block's insertion delays, because the port budgets count
from the mean clock arrival at the registers (below). The insertion delays
at the top's own registers, from ``make handoff`` on the final layout of
make signoff 7, midway between early and late with the 5% derates,
are:

.. include:: generated/insertion.rst

``rx_clk<m>`` reaches no register of the top. It passes a port buffer in
the band above the partition and reaches the partition's pin after
62.3 ps at SS. Every ``core_clk`` budget of the hand-off SDC, the PHY
transmit ports' included, counts from the reference register in the table
above, and the PHY receive inputs count from the ``rx_clk<m>`` edge at the
pin. Flat across the hierarchy, with the registers inside the partitions,
the mean arrival of ``core_clk`` over every register and macro clock pin is
592.1 ps at SS, and that of ``rx_clk<m>`` is 304.1 ps (make skew-table, on
the netlists and sign-off extractions of make signoff 7). The latest
``core_clk`` sink, a register of ``u_module0/u_tx_encoder`` at 632.3 ps,
misses the insertion limit of 600 ps (see Skew schedule).

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of the
block (``at_mean_arrival``), as the Holbaek-FEC interface (section Port
timing) and the specification (section Partition port budgets) give them:
350 ps in and out at the PHY, 500 ps at the adapter and 4 ns at the APB. The
SDC of each mode (``flow/sdc/holbaek_fec_func.sdc`` and
``flow/sdc/holbaek_fec_shift.sdc``) names the reference register by
``-reference_pin``. The hand-off SDCs are those SDCs as sign-off reads
them, written out with every reference resolved to a register pin, so the
retimer can read them without the project's scripts. The top's registers
stand in the strip, so the PHY inputs of a partition have no register at
the top and are counted from the ideal ``rx_clk<m>`` edge at the pin.

Each PHY port passes a port buffer of the block in the band above its
partition: ``BUFx2_ASAP7_75t_L`` for the receive inputs,
``BUFx2_ASAP7_75t_R`` for the transmit outputs and ``BUFx4_ASAP7_75t_R``
for ``rx_clk<m>``. Each port is driven by
``BUFx4_ASAP7_75t_R`` and loads 5 fF (PHY) or
10 fF (adapter, APB and scan outputs) in the SDC. A neighbour with a
stronger load or weaker driver must repeat timing.

Resets
------

``core_rst_n``, ``rx_rst<m>_n`` and ``apb_rst_n`` are asynchronous and
active low, and each has a synchronizer in the block. Every clock must run
while its reset is asserted, because the logic behind the synchronizers is
reset synchronously. A reset can be asserted alone or with the others, and
they can be released in any order, since each crossing holds both of its
ends cleared until both sides are out of reset.

=================  ===================  ===========================================================
reset              minimum length       note
=================  ===================  ===========================================================
``core_rst_n``     40 ns                four ``apb_clk`` periods, so the APB side sees every core
                                        reset; a core reset is a link reset of every module
``rx_rst<m>_n``    4 ``rx_clk<m>``      the link state is kept; flits lost at the receive side are
                   periods              recovered by replay
``apb_rst_n``      4 ``apb_clk``        an access that the core side had started completes without
                   periods              a response
=================  ===================  ===========================================================

The lengths are those of the specification, section Clocks, resets and
crossings, and the port effects and edges are given in the Holbaek-FEC
interface, section Resets. Each reset reaches the logic through a
two-stage pipeline after its synchronizer, and ``core_rst_n`` through one
such pipeline for each destination, so every part of the block leaves
reset in the same cycle.

Scan
----

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``, all
at the west edge. ``scan_en`` selects the scan input of every flop and is
the test enable of every clock gate. ``scan_mode`` bypasses the reset
synchronizers and holds the memory macros' enables low, so the macros are
not tested by the chains. In the ``shift`` mode every clock runs at
100 MHz from its own pin, and the scan ports have 4 ns of the period
outside the block.

=======  ==============  ==========  ===========  ==========
chains   clock           flops       inverting    level
=======  ==============  ==========  ===========  ==========
4m       ``core_clk``    1,814       no           partition m
4m+1     ``core_clk``    1,814       no           partition m
4m+2     ``core_clk``    1,813       yes          partition m
4m+3     ``rx_clk<m>``   829         yes          partition m
16-18    ``core_clk``    6,690,      no           top
                         6,690,
                         6,688
19       ``apb_clk``     93          yes          top
=======  ==============  ==========  ===========  ==========

Each chain holds the flops of one clock domain, so no lockup latch is
needed. The ASAP7 scan flop has only an inverted output, so a chain inverts
once for each flop on it, and a chain of an odd length returns its input
inverted. The lengths are those of the scan shift simulation (``make
scan-shift``, one of the project's own checks) on the final layouts of
make signoff 7, which shifted a pattern
through all 20 chains of the top and got every bit out as sent.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``,
each level in a folder of its own, with a ``README.txt`` that lists every
file with its source, its sha256 and the sign-off report that judged the
database. It stops when a database or stream is not the one that sign-off
judged, unless ``HANDOFF_UNJUDGED=1`` is given, and then marks the file so
in ``README.txt``. On the layouts of make signoff 7, ``make handoff`` took 36 min 45 s of
wall time, one session after another on two threads, beside the own checks
and ``make skew-table``; its ``README.txt`` marks both databases and
streams as judged.

=========================  =====================================  ==============================================
file                       contents                               rests on
=========================  =====================================  ==============================================
``LEVEL.gds``              layout stream, the partitions inside   ``6_final.gds`` of the sign-off run
                           the top's
``LEVEL.lef``              abstract: pins, supply pins,           ``6_final.odb``, ``write_abstract_lef``
                           obstructions by layer
``LEVEL.v``                netlist without supply pins, taps,     ``6_final.odb``; the top's instantiates
                           fill and decaps left out               ``fec_module``
``LEVEL.pg.v``             netlist with supply pins and every     ``6_final.odb``
                           cell
``LEVEL.spef``             parasitics of the final layout         the flow's extraction (``6_final.spef``)
``LEVEL_MODE_CORNER.lib``  timing model, ``func`` and ``shift``   the database, its SPEF and the SDC of the
                           at SS, TT and FF                       mode, one corner a session; estimates
``LEVEL_MODE_CORNER.sdc``  the mode's constraints as timed,       the SDC of the mode as sign-off reads it
                           references resolved
``LEVEL_MODE_CORNER``      clock insertion delays                 the session of the Liberty view; estimates
``.clocks``
=========================  =====================================  ==============================================

ASAP7 has one extraction rule set, so the SPEF serves SS, TT and FF alike.
Sign-off extracts the layout afresh with its own via resistances and times
every corner on that one file. Each timing model is written in a session
that holds only its own corner, because with several corners loaded the
fast view took the slow clock-to-output, which hides hold misses at the
top. The models are written without a driving cell on the clock ports,
since ``write_timing_model`` counts it into every arc, and the SDC is then
written with the drivers in place, as the block is timed. The top's model
reads the partition's model of the same mode and corner. Every model rests
on the typical-only models of ``fakeregfile_64x64`` and
``fakeram7_256x256``, which the SDC derates by 10%, so it is an estimate
at SS and FF. The ``shift`` models differ from the ``func`` ones in their
period and in the scan paths, which ``func`` holds inactive.

Skew schedule
-------------

.. include:: generated/skew_schedule.rst

Hold buffers
------------

.. include:: generated/hold_buffers.rst

What was not checked
--------------------

- The timing models were not compared with the flat timing of the layout
  they come from, and no design was timed with them in place of the block.
- Flat timing across the hierarchy (``make flat-timing``) is not closed:
  see ``signoff/pending`` for its figures on these layouts. The models of
  the top carry the partition's own views, in which the PHY receive inputs
  meet their budgets at the partition's pins.
- In make signoff 7 the top's slew ECO, its sign-off and the own checks
  were run a second time in the same build with the recipe's own command
  lines, once the ECO also swapped the PHY receive port buffers to LVT;
  the figures here are of that second pass.
- The hand-off SDC was read back only by ``make handoff`` itself, which
  checks that no clock port keeps a driving cell in the model's session.
- The IR drop was analysed with sign-off's bump map and the workload of the
  testbench, not with the retimer's bumps or traffic.
- The macros' timing at SS and FF, their power and their clock pins' loads
  rest on typical-only models.
- Nothing was checked against the retimer's floorplan, its other blocks, or
  the PHY's and the adapter's own trees.
