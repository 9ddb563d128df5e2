Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``) or flow run that
covers it. Rows DR-1 to DR-14 come from the first review of the plan,
DR-15 to DR-20 from a second review of the plan against the requirements,
and DR-21 to DR-24 from a review of the revised clock plan against the
figures of the first complete layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The adapter lowers ``adp_rx_ready``. The registered ready reaches
       the partition two cycles later, and two or three beats arrive with
       no entry free. Two entries on a four-cycle loop also halve the rate.
     - serious
     - Output FIFO of eight entries, bypassed when empty, with
       ``dec_ready`` from its free count.
     - ``stalls`` (random short and long ready stalls, scoreboard)
   * - DR-2
     - With the adapter stalled, later flits still find slots, but their
       syndromes pass a one-deep holding register and overwrite an earlier
       flit's pattern.
     - serious
     - A slot is free only when its data and pattern are used, the holding
       register is freed by an acknowledge toggle, and a flit that finds no
       slot or holding register is dropped whole.
     - ``stalls`` (400-cycle stall, errors in every codeword)
   * - DR-3
     - The header check sat behind the stalled output buffer, so
       acknowledgements stopped and the far end's window filled.
     - serious
     - The corrected header goes to the top from the solve stage
       (``hdr_*``). Loss of headers of dropped flits during a long stall is
       specified.
     - ``stalls`` (transmit resumes and delivers in order after the stall)
   * - DR-4
     - A replayed flit is corrupted again. The receiver repeats NAK(5),
       the transmitter ignores it as a repeat, and the window fills.
     - serious
     - A req bit in the header, toggled for each new request, including a
       replay-timer expiry.
     - message model; ``replay`` (corrupted replay, corrupted NAK header)
   * - DR-5
     - Beats accepted in the NAK cycle were never written to the replay
       memory.
     - serious
     - Replaced by the flit buffer of DR-15: a beat is written when it is
       first sent, and a replay never waits on a write.
     - pipeline model; ``nak_positions`` (NAK in every beat position)
   * - DR-6
     - A flit that starts during a NOP frame had nowhere to wait.
     - serious
     - Replaced by the flit buffer of DR-15: a data frame starts only with
       the whole flit held.
     - ``nak_positions`` (idle gaps of 0 to 9 cycles)
   * - DR-7
     - APB handshake toggles were cleared by different resets, so an access
       after ``core_rst_n`` alone completed with stale data.
     - serious
     - Each side's reset state is synchronized into the other, both ends are
       cleared when either resets, and an access during core reset completes
       with ``apb_pslverr``, at once from the time the APB side sees the
       reset.
     - ``reset_core``, ``reset_apb``, ``apb``
   * - DR-8
     - After a one-sided init, the far end's old flits took new sequence
       numbers and new flits were dropped as duplicates.
     - serious
     - Two-way init with a flush of one replay timeout after core reset
       (see DR-19).
     - message model; ``init``, ``reset_core``
   * - DR-9
     - A core reset alone left the decode-buffer crossing out of step, and
       an rx reset alone could send a false handover.
     - serious
     - Every crossing sees both resets and holds both ends until both sides
       are out of reset. Minimum reset lengths cover the synchronizers.
     - ``reset_core``, ``reset_rx``, ``resets_together``
   * - DR-10
     - The replay memory fills the strip height, and its pins never face
       north.
     - serious
     - The memory stands at one side of its module's column in R0 or MY,
       with its pin edge facing the column's logic.
     - floorplan check in CI, placed layout picture
   * - DR-11
     - An even west/east split of the partition overfills the receive half.
     - serious
     - Regions sized by cell area from synthesis.
     - placement run record (per-region utilization)
   * - DR-12
     - No room under the 600 ps insertion limit for late offsets.
     - serious
     - Double-width M6/M7 trunk with matched wire RC, a planned latest sink
       of 520 ps, and early-only offsets in the partitions.
     - insertion and skew script after clock tree synthesis and routing
   * - DR-13
     - The PHY transmit budget was timed from an ideal clock edge.
     - none
     - Budgets count from the mean clock arrival at the port registers.
     - sign-off port budget check
   * - DR-14
     - Replay latency had no defined start under backpressure.
     - minor
     - It counts from ``hdr_valid``, and the testbench measures from port
       events with ``HDR_DEPTH_MIN``, never below the true latency.
     - ``workload``, ``replay``
   * - DR-15
     - The adapter pauses within a flit. A fixed nine-cycle frame with beats
       passed straight through has no beat to send, and stale data goes
       out under valid parity.
     - serious
     - A flit buffer per module. A data frame starts only when the buffer
       holds every beat it needs, and the buffer refills while it drains.
     - pipeline model; ``nak_positions`` (valid low for 1 to 9 cycles
       after each beat position)
   * - DR-16
     - A flit is acknowledged from its header before its uncorrectable
       status is known, is released by the far end, and is then lost.
     - serious
     - ``hdr_*`` is sent only when all eight codewords are solved, with the
       flit's status, and a flit is accepted only if every codeword is
       correctable.
     - ``stalls`` (clean header, uncorrectable codeword 7, adapter
       stall: no early acknowledgement, replay, delivery once)
   * - DR-17
     - A replay reads a beat that is still in the write-back buffer and
       sends stale memory data under valid parity.
     - serious
     - With the flit buffer, a frame never reads a beat that was not
       written. The write-back buffer is gone.
     - pipeline model; ``nak_positions`` (NAK after idle NOPs with beats 0
       to k of the next flit accepted, k = 0 to 5)
   * - DR-18
     - An rx reset alone clears the crossing and loses flits that the top
       had already accepted and acknowledged.
     - serious
     - The core side first delivers every flit whose syndromes it captured,
       and holds the rx side in reset until then.
     - ``reset_rx``
   * - DR-19
     - When both ends are reset, the init exchange can hang, or an end
       accepts adapter data that the other then discards.
     - serious
     - Symmetric init with flit types 2 and 3, a flush of one replay
       timeout after reset, and no adapter data until the peer has
       confirmed.
     - message model (resets of both ends at every offset); ``init``
   * - DR-20
     - Port budgets counted from planned early offsets at port registers
       hide up to 120 ps that the adapter's tree does not share.
     - serious
     - No planned offset at port registers. Offsets are allowed only at
       SRAM clock pins and solver loop registers.
     - sign-off port skew check, clock skew script
   * - DR-21
     - The trunk of seven stages of at most 120 um reached the partition
       pins after 402 ps. Wider wires save about 7 ps a stage, so it stays
       near 350 ps against its budget.
     - serious
     - A trunk of few long stages (130 to 180 um, ``BUFx24``, slew checked
       at SS) to four taps in the channel, at most 300 ps to every tap.
     - trunk stage table (``make trunk-table``) on the final top; flat
       clock check after the tree and after routing
   * - DR-22
     - The partition budget had no derivation. The signed-off partition
       reaches its latest sink at 347 ps, so trunk and partition sum to
       more than the 600 ps limit.
     - serious
     - The partition budget (at most 280 ps) derived bottom-up from its
       registers, clock gates and pin-to-corner distance, with the split
       against the trunk free while the latest sink stays at or under
       580 ps.
     - fec_module clock tree 6 to 9 (latest-sink path); flat clock check
   * - DR-23
     - The partition's own 81.3 ps of register skew leaves about 19 ps of
       the hierarchy's 100 ps for the trunk, the column trees and the tap
       loads, and the columns were balanced at SS only.
     - serious
     - At most 50 ps of register skew inside a partition, and each column
       tree inside its partition's arrival window at SS and at FF.
     - flat clock check at SS and FF in both modes, each partition
       against its column
   * - DR-24
     - A short rx tree alone saves only about half of the PHY input hold
       padding, and the plan gave the PHY inputs two references.
     - moderate
     - The PHY receive inputs count from the ``rx_clk`` edge at the pin at
       both levels, and hold is repaired with the platform's delay cells.
     - partition utilization and hold-buffer checks on its final layout

A fifth finding of that review, DR-25, was rejected. It read the top's cell limit
of 110,000, twice the planned 55,000, as a relaxed target. The requirements
give cell counts as estimates, and the top's count rests on the flit
buffers and output FIFOs that the transmit and receive rules need, with
``NUM_SOLVERS`` at its smallest value. The planned size was corrected in the
specification's size section instead, and the limit stays at twice it.

The clock structure as built departs from that plan in four ways: the
trunk is routed by the router with a wider-spacing rule only, the columns
are balanced at SS by delay buffers, the partition keeps the tree
builder's stock tree, and the skew schedules are empty. A review of these
departures against the requirements, on the tree step of holbaek_fec clock
tree 8, gave the findings below. Each names what the flow does about it
now.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - id
     - finding
     - severity
     - state
   * - CR-1
     - The decode buffers' read clocks come 50 ps after the partition's
       registers and are the latest sinks across the hierarchy (651.2 ps
       after the tree).
     - serious
     - Open. A build with the macro clock pins two levels above the
       nearest register's leaf stopped in global route on ``GRT-0183``
       (fec_module hold cells 2).
   * - CR-2
     - The partition tree misses its 280 ps budget, and option trials of
       the tree builder are one approach, not three.
     - serious
     - Open. A gate level built by script (fec_module clock tree 10 to 17:
       gates in eight groups, each reached by a buffer at its centre, the
       tree builder below the gates only, gates of 256 registers split in
       two) took the latest core_clk register from 355.9 to 313.3 ps and
       rx_clk's from 293.0 to 243.0 ps at the tree step, with 80.7 ps of
       core_clk skew. The spread comes from the depth of each gate's own
       tree. Routed (variant ``gt``, ``PARTITION_TREE=gate``), its latest
       core_clk register is at 300.8 ps, 46.5 ps earlier than the stock
       tree's latest sink, and sign-off's equivalence, RTL, slack, clocks
       and electrical groups pass on it (setup +50.2 ps, hold +3.4 ps,
       clock slew 58.3 ps against 60; fec_module clock tree 17). Its
       whole sign-off fails only the IR drop (VDD 0.802% against 0.8%, at
       a clock buffer by the east edge) and the record of the stock tree's
       figures; no top is built on it, and the flow keeps the stock tree.
   * - CR-3
     - The replay memory pins of the top are clocked 57 to 114 ps before
       the mean (holbaek_fec sign-off 5) with no planned offset.
     - serious
     - With the replay memories' clock buffers driven two levels above
       their nearest register's leaf, the routed layout of clock tree 8
       (variant ``tr``) clocks the earliest memory at 526.6 ps at SS,
       beside the strip's earliest register at 530.6 ps. No offset is
       planned at either level, and both schedules say so with the
       reason; what remains between them counts as skew.
   * - CR-4
     - No routed figure of the trunk exists, and its 295 ps after the tree
       leaves 5 ps to the 300 ps budget; the wider wire would gain about
       15 to 20 ps a stage, more than the plan assumed.
     - moderate
     - Measured. On the routed layout of timing ECO 4 (holbaek_fec
       sign-off 10) the taps are reached in 294.5 to 306.4 ps at SS, so
       two taps miss the 300 ps budget, by 0.6 and 6.4 ps; on that of
       make signoff 3 in 302.9 to 317.9 ps, so all four missed it, by 2.9
       to 17.9 ps; on that of make signoff 7 (the stage table in the
       specification) in 294.7 to 304.0 ps, so two miss it, by 1.7 and
       4.0 ps. The wider wire stays out (``GRT-0228``).
   * - CR-5
     - The middle node drives both branches (317 um), the root was
       legalized 19.5 um from its spot inside a replay memory's outline,
       and the column roots stand 23 to 82 um from their taps.
     - moderate
     - Open.
   * - CR-6
     - The columns are balanced at SS only, and no check compares each
       partition with its column at FF.
     - moderate
     - Open.
   * - CR-7
     - A delay buffer ahead of a partition pin moves the gap by about
       55 ps and adds to the latest sink.
     - moderate
     - Open; columns 0 and 1 ended 15 and 22 ps after their partitions.
   * - CR-8
     - Four delay buffers on every column's ungated root are not common to
       its gated registers (about 10 ps of derate at SS).
     - moderate
     - Open.
   * - CR-9
     - The reset pipelines of partitions 2 and 3 were placed on tap 1,
       far from their pins.
     - moderate
     - Each partition's last reset stage is now placed beside its pin after
       global placement.
   * - CR-10
     - The partition's utilization rests on its PHY input padding.
     - moderate
     - Open. With the platform's delay cells the hold repair stopped 35 ps
       short at FF within the PHY inputs' setup window (fec_module hold
       cells 2), so the partition keeps ``BUFx2`` and 56.54% (make signoff 7;
       56.64% in make signoff 3). The
       padding is also looser than it needs: over the 258 PHY receive
       inputs the median hold slack at FF is 18.5 ps against the flow's
       margin of 8 ps, and the late budget at the pins leaves out the
       top's port buffer, so flat timing misses setup there (fec_module
       PHY inputs 1); with those port buffers in LVT (the top's slew ECO)
       the miss is -16.0 ps at SS (make signoff 7).
   * - CR-11
     - Port register skew has not been reported on the new tree.
     - moderate
     - Met: holbaek_fec sign-off 6, on the new tree, reads 40.7 ps of port
       register skew at SS against 50 ps, and 46.5 ps of clock slew.
