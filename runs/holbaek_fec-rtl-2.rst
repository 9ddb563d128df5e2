holbaek_fec RTL 2: reset pipelines after the APB and receive synchronizers
==========================================================================

The APB side and each partition's receive side read their reset straight
from the second stage of a reset synchronizer. That flop is cleared
asynchronously, so its output falls as soon as ``apb_rst_n`` (``rx_rst_n``)
falls, between clock edges. In ``hb_apb`` it reaches the ``waiting`` and
``request_toggle`` registers, the enable of ``u_request_gate``,
``apb_pready``, ``apb_pslverr`` and ``apb_clear`` through ``blocked``,
``hold`` and ``start``; in ``fec_rx_slots`` it reaches the framing
registers, the decode buffer's write enable and the holding register's
commit through ``running``. A fall just ahead of an edge can then be taken
by some of these registers at that edge and by the others one edge later.
Nothing bounds that skew, since the port has a maximum delay only. Two
outcomes follow on the APB side: a read in its access phase loses
``waiting`` while ``apb_pready`` still takes 0, and never completes; or a
new setup phase toggles the request while the request registers keep the
previous transfer, so the core side performs the previous access again (a
second clear of a counter). ``core_rst_n`` was already followed by a
two-stage pipeline and was not affected.

Change
------

``hb_reset_ctrl`` adds ``u_apb_pipe`` and ``fec_module`` adds
``u_rx_reset_pipe``, each a two-stage ``hb_reset_pipe`` in the reset's own
clock after its synchronizer (commit 8ab121b). Both resets now act two
cycles later at both edges, as ``core_rst_n`` does: the registers take
their reset values at the third rising edge after the fall and leave them
at the fifth after the rise. The design bench expected the old edges and
failed two of its 20 runs on the new RTL (``apb``: a read of ID two cycles
after an APB reset errored; ``corners``: a flit at rx edge 7 after the
release of ``rx_rst_n`` was dropped). Its two expectations moved by the same
two cycles (ID read four cycles after the reset, flits taken from rx edge 8),
and it then passed 20 of 20 runs (``make bench``, 198 s).

Test
----

``tb/unit_top/reset_edges_tb.sv`` (``make -C tb/unit_top reset-edges``)
drives one top with each module's PHY looped back. ``apb_rst_n`` falls at
12 phases of the ``apb_clk`` period (1 ps to 9,999 ps after an edge) into
each phase of a transfer, ``rx_rst<m>_n`` at 11 phases of ``rx_clk`` and
``core_rst_n`` at 4. An RTL run has no skew, so the check that catches the
fault is that the reset as the synchronous logic receives it
(``u_apb.apb_srst_n``, ``u_rx_slots.srst_n`` of each partition and the core
resets) changes only in the time step of a rising edge of its clock. The
bench also fails a transfer that does not complete within 40 cycles, ends
with an error while the reset had not reached the APB side, or is performed
twice on the core side.

==========================================  ========================  =====================================
RTL                                         verdict                   first error
==========================================  ========================  =====================================
73245ac, before the change                  FAIL (204 errors)         ``u_apb.apb_srst_n changed at 145001
                                                                      ps, between rising edges of its
                                                                      clock (last at 145000 ps)``
copy with both pipelines bypassed           FAIL (160 apb, 44 rx)     the same
(``make -C tb/unit_top reset-edges-bad``)
8ab121b                                     PASS                      none (0 changes between edges)
==========================================  ========================  =====================================

The transfer checks are seen to fail on a committed input by
``make -C tb/unit_top reset-edges-skew-bad``. It takes the bypassed copy and
lets ``tests/cases/reset_edges_skew_edit.tcl`` delay the reset term of
``blocked`` by 20 ps, so that ``apb_clear``, ``request_toggle``,
``apb_pready`` and ``apb_pslverr`` take a fall less than 20 ps before an
``apb_clk`` edge one edge after ``waiting`` and the request gate do. The
transfer kinds of the stream turn with the run, so that the falls at each
phase meet every kind. On that copy the bench printed (Verilator, 28 s):

.. code-block:: text

   ERROR at 30618500 ps: transfer 522: core access write 1 word 1 data 108 repeats the previous access, the transfer is write 0 word 0 data 000
   transfer failures: not complete 5, previous access again 3, performed twice 0, other core access 0
   FAIL reset_edges (217 errors, first: u_apb.apb_srst_n changed at 145001 ps, between rising edges of its clock (last at 145000 ps))

These are the hang and the repeated counter clear of the fault. The present
RTL with the same 20 ps delay passed in a scratch copy, since the pipeline
takes the fall at one edge for every register. Only the three falls at 9,997
to 9,999 ps land inside the 20 ps window, and the skew is modelled for the
fall on the APB side only. Both bad cases run in CI.

Edges measured by the bench, edge 1 being the first rising edge after the
event; every phase and every module gave the same edges:

==========================================================  ======  ======
event                                                       before  after
==========================================================  ======  ======
``apb_rst_n`` falls: ``waiting``, ``apb_pready`` take it    1       3
``apb_rst_n`` falls: ``apb_clear`` high                     2       4
``apb_rst_n`` rises: ``hold`` low                           4       6
transfers that error, by the cycle of their setup phase     0-1     0-3
``rx_rst<m>_n`` falls: ``srst_n`` low                       1       3
``rx_rst<m>_n`` rises: ``srst_n`` high                      3       5
``rx_rst<m>_n`` rises: first commit of a flit               38-39   42
==========================================================  ======  ======

The bench reads internal names (``u_apb.blocked``, ``hold``, ``waiting``,
``u_rx_slots.running``), so a rename breaks its build and shows as a run
without a verdict, which fails. Its sweep is fixed and draws nothing at
random, so it needs no seed. On the present RTL it counted 726 transfers,
371 without an error and 355 with one, and measured the edges above. Its
receive check asks only that commits resume; data after a receive reset is
the ``rxreset`` test's. An early draft of the bench held ``core_rst_n`` for
20 ns, half the specified minimum, and the core side then performed the last
APB transfer a second time; at the minimum of 40 ns it does not.

Documents
---------

The partition document's Resets section still gave the receive reset as it
was before the change: ``rx_srst_n`` came straight from the synchronizer
and fell at once, so framing stopped at the fall of ``rx_rst_n``. In the
RTL ``rx_srst_n`` falls only at the second ``rx_clk`` edge after the fall
and the registers take their reset values at the third, as the interface's
Resets section says, so a flit whose ninth beat is registered at the first
edge after the fall is delivered whole. The section now names ``u_rx_reset_pipe``
and the second edge.

The interface's Registers section, the specification's reset table and
DR-7 of the design review said that an APB access during a core reset
completes at once with ``apb_pslverr``. That holds only once the APB side
has seen the reset. ``core_running`` in ``hb_apb`` is ``core_srst_n`` passed
through ``u_core_state_sync``, so it falls at the second ``apb_clk`` edge
after ``core_srst_n``, which falls at the second ``core_clk`` edge after
``core_rst_n``. A bench that was run once and not kept (``hb_reset_ctrl``
and ``hb_apb`` alone, Verilator, a read of ID answered by the core side with
a fixed word, ``core_rst_n`` falling at 11 phases of ``apb_clk`` and the
setup phase at five cycles around it) gave, by the time from the setup
phase to the fall:

=================  ==========================  ==============  ===================
setup to fall      answer                      wait states     performed by core
=================  ==========================  ==============  ===================
-49.4 to -24.0 ns  data                        4               yes
-23.1 to -15.8 ns  ``apb_pslverr``, zero       4               yes
-14.9 to -0.4 ns   ``apb_pslverr``, zero       2 to 4          no
+0.6 to +6.0 ns    ``apb_pslverr``, zero       2               no
+6.9 to +49.6 ns   ``apb_pslverr``, zero       1               no
=================  ==========================  ==============  ===================

The APB side saw the reset 11.9 to 21.0 ns after the fall of
``core_rst_n``. The three documents now state the window, and the interface
adds that an access answered with ``apb_pslverr`` may still have been
performed, a write then being cleared by the reset. Writes were not run in
the bench; that a performed write is cleared rests on every register taking
its reset value at the third ``core_clk`` edge. No test or layout was run for
these changes.
