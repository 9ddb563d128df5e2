Bench tests 1
=============

The mutant reports of holbaek_fec sign-off 5 (top) and fec_module sign-off 6
(partition) left two survivors at the top and four in the partition, and the
bench had four known weak spots: the stall case of an uncorrectable flit,
error counters at saturation, rx clocks away from the core rate, and scan
mode. This record gives the tests that were added, how each was shown to
catch what it is meant to catch, and what still survives.

Each new check was run once on a scratch copy of the RTL with one change made
by hand, selected by a plusarg, and once on the RTL as it stands. The bench
was built with the sign-off's Verilator command line and run with its
plusargs (``+verilator+rand+reset+1``). No file of ``rtl/`` was changed.

New tests
---------

**Stall with an uncorrectable codeword 7** (run ``stalls``). The case sends
a flit with a clean header and three bad bytes in codeword 7 while the
adapter holds ``adp_rx<m>_ready`` low, then checks that a replay request
covers it and that it is delivered once the stall ends. Its second round took
the flit 50 to 95 cycles into the stall. By then the decode buffer is full,
the flit is dropped whole for want of a slot, and the sequence gap alone
starts the replay, so the uncorrectable path was never taken. Each round now
reads ``UNCORRECTABLE<m>`` before and after and requires exactly one count.
With the old depths of round 1 this fails::

   ERROR at 11060.370 ns: module 0: the flit with an uncorrectable codeword 7, 46 cycles into the stall of round 1, was counted 0 times as uncorrectable, expected once

A scan of the depth showed the flit counted up to 45 cycles in and dropped
from 46. The two rounds now take it at eight depths from 10 to 38 cycles,
four cycles apart, and every round passes on seeds 1 to 5 and 7.

**Reset timing at the ports** (run ``corners``). The interface document now
gives the edges at which a core reset reaches the ports: ``phy_tx<m>_valid``
and ``adp_tx<m>_ready`` low from the third rising edge of ``core_clk`` after
``core_rst_n`` falls, and ``phy_tx<m>_valid`` high from the tenth after it
rises (the eighth in scan mode). ``phy_tx<m>_valid`` leaves a register reset
by the partition's pipeline and ``adp_tx<m>_ready`` one reset by the module's
pipeline at the top, so the two falls measure each pipeline's depth without
naming it. The earlier check compared only the scan and functional release,
which a pipeline one stage longer or shorter leaves two apart. Two scratch
changes of ``hb_reset_ctrl`` (its pipelines as they now stand, one instance
for each destination) fail::

   +mutant_partition_short (partition 2's pipeline from its first stage)
   ERROR at 13791.000 ns: module 2: phy_tx_valid fell at edge 2 and adp_tx_ready at edge 3 after core_rst_n fell, expected both at edge 3
   +mutant_module_long (module 1's pipeline one stage longer)
   ERROR at 15141.000 ns: module 1: phy_tx_valid fell at edge 3 and adp_tx_ready at edge 4 after core_rst_n fell, expected both at edge 3
   ERROR at 15141.000 ns: module 1: phy_tx_valid rose at edge 11 after core_rst_n rose, expected edge 10

**Decode buffer read port in scan mode** (run ``corners``). The scan checks
covered the decode buffer's write enable, the replay memory and the reset
bypass, but not the decode buffer's read enable, which ``scan_mode`` holds
separately. A flit is now received in functional mode, and ``scan_mode`` is
high from 17 to 62 cycles after it starts, over every read of its beats. No
64-bit word of the delivered flit may match the flit sent. With the hold
removed from ``ren_in`` in a scratch copy::

   ERROR at 14753.500 ns: module 0: 32 of the 32 words of a flit read in scan mode came out of the decode buffer, whose read port scan mode holds

**rx clocks at their own rates** (run ``corners``). The clock-ratio case ran
all four rx clocks at 1.25 and then at 0.8 core periods. Each module now runs
at its own rate, 1.25, 0.8, 1.03 and 0.97 core periods, and then with the
rates swapped between pairs of modules, so each module sees a slower and a
faster clock while its neighbours run at other rates. Clocks of 1.0 core
periods or more must make no replay request, one at 0.8 must drop flits, and
every flit must arrive. The run gave 0 requests at 1.25, 1.03 and 0.97 and
18 and 19 at 0.8.

**Counters at saturation** (``make -C tb/unit_top``, run ``counters``).
Four billion events cannot be simulated, so this is a test of the top unit
bench, which may reach inside the design: it forces a counter's register to a
value near the top between two events, then counts real events from the link
partner. ``CORRECTED1`` steps by three from 0xFFFFFFF6 to 0xFFFFFFFF and stays
there, jumps there from 0xFFFFFFFE on a flit with 16 corrected symbols, and
counts from zero again after a clear. ``UNCORRECTABLE1``, ``REPLAY_REQUESTS1``
and the far end's ``REPLAYS1`` stop at 0xFFFFFFFF over three uncorrectable
flits. A carry below the top (0x123456FE to 0x12345701) still counts. With
the saturation branch of ``hb_counter`` disabled in a scratch copy, the run
fails with nine errors, the first::

   ERROR at cycle 1800: apb read 020 on end 0: 00000002 error 0, expected ffffffff error 0

The sign-off's coverage, which runs only the top bench, still misses the
saturation lines of ``hb_counter`` (lines 37 and 38).

Mutant survivors
----------------

Each survivor was injected by hand as the sign-off describes it and run
through all twelve bench runs, and the partition's also through the
partition unit bench (``tb/unit``, solvers 4, ``+rx_phase=0.9``).

=====  =======================================  ==========  ===============================================
level  mutant                                   bench runs  partition unit bench
=====  =======================================  ==========  ===============================================
top    93: ``tx_start_q`` stuck at 0 in         12 pass     (top)
       ``take_beat`` (u_module3)
top    100: lost reset of ``search_valid``      12 pass     (top)
       (u_module1)
part.  6: ``earlier_uncorrectable`` inverted    12 pass     pass
part.  93: ``parity_due`` stuck at 0 as the     12 pass     pass
       condition that clears ``in_flit``
part.  102: ``head_load`` stuck at 0 for        12 pass     fails, 608 errors (``flit 21 dec_status 000000``)
       ``dec_status``
part.  106: ``forney_round`` stuck at 0 in      12 pass     pass
       ``first_round``
=====  =======================================  ==========  ===============================================

Five of them change no output under any input that the interface allows:

* Top 93. When ``tx_start_q`` and ``tx_valid_q`` are high, ``take_start`` is
  high, and it takes priority over ``take_beat`` in the frame counter and is
  ORed with it at the parity clock gate. When ``tx_valid_q`` is low,
  ``take_beat`` is low either way. The mutant is equivalent.
* Top 100. ``search_valid`` only loads ``input_valid``, which is reset. Every
  core reset holds ``core_srst_n`` low for at least two cycles, because the
  synchronizer clears at once and the pipeline has two stages, so the lost
  reset is overwritten before the reset ends. Only a pulse of ``core_rst_n``
  in scan mode that spans a single clock edge shows it, which the
  specification does not allow.
* Partition 6. Inverting the register's output inverts its hold path too, so
  the value seen by ``total_uncorrectable`` alternates every cycle after the
  first round. The last round always follows the first by four cycles, which
  cancels the inversion.
* Partition 93. ``in_flit`` stays high after the parity beat, while
  ``beat_count`` is still cleared. The next flit's ``tx_start`` sets both
  again, so only a ``tx_valid`` beat without ``tx_start`` outside a flit
  tells the mutant apart, and the interface sends every beat within a flit
  that begins with ``tx_start``. A first injection that also kept
  ``beat_count`` at 8 failed the unit bench, but it was not this mutant.
* Partition 106. ``first_round`` then also fires in the last round, which
  reloads ``earlier_count``, ``earlier_uncorrectable`` and ``work_header``.
  Each of them is read at the last round before the reload takes effect and
  is loaded again at the next flit's first round.

Partition 102 freezes ``dec_status``, which the top reads only in a
simulation check that a delivered flit is not flagged uncorrectable, so the
top bench cannot see it. The partition unit bench compares ``dec_status``
with every flit and catches it. It now ends in ``BENCH PASS`` and passes
``NUM_SOLVERS`` on only in its own builds, so that it also builds on the
sign-off's flattened netlists (its first trial stopped on
``Parameter not found: 'NUM_SOLVERS'``). With the unit bench added as an
extra bench in a scratch copy of the partition's configuration (not
committed), the partition's mutant check catches 102::

   signoff run /var/cache/holbaek/tests-work/fec_module_extra.toml --only design,bench,coverage,mutants --out /var/cache/holbaek/tests-work/extra_module -j 3
   PASS  mutants      2 of 2 items passed, 956 s
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   102,control,caught,"fec_module_tb.rx_phase=0.5,rx_period=1.003",...

which gives 18 of 20 control mutants against 17. The committed
configuration does not have that entry, so 102 still survives there.

The bench already catches the mutants of the APB request toggle in the
acknowledge compare, of a reset synchronizer's first stage, of the decode
buffer's write hold in scan mode and of the duplicate window in its
``corners`` run, and those of the replay memory's ``ce_in`` in its
``corners`` and ``resets_together`` runs (mutants 12, 18, 105, 106, and 16,
19 and 99 of holbaek_fec sign-off 5).

Results
-------

The sign-off's function groups were run on the committed bench (0d2eb55, the
top bench as it now stands) at both levels, each with ``-j 3``:

::

   signoff run signoff/holbaek_fec.toml --only design,bench,coverage,mutants --out /var/cache/holbaek/tests-work/full_top -j 3
   PASS  bench        20 of 20 items passed, 616 s
   PASS  mutants      2 of 2 items passed, 1075 s
           note: survivor 93 (control): rtl/fec_tx_encoder.sv:56: u_module3.u_tx_encoder.tx_start_q stuck at 0 in '~tx_start_q', in the logic of u_module3.u_tx_encoder.take_beat
           note: survivor 100 (control): rtl/fec_dispatch.sv:184: u_module1.u_correct.srst_n stuck at 1 in 'if (!srst_n) begin', in the logic of u_module1.u_dispatch.search_valid

   signoff run signoff/fec_module.toml --only design,bench,coverage,mutants --out /var/cache/holbaek/tests-work/full_module -j 3
   PASS  bench        16 of 16 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 834 s
           note: survivor 6 (all): rtl/fec_header.sv:52: u_header.earlier_uncorrectable inverted
           note: survivor 93 (control): rtl/fec_tx_encoder.sv:71: u_tx_encoder.parity_due stuck at 0 ...
           note: survivor 102 (control): rtl/fec_correct.sv:216: u_correct.head_load stuck at 0 ...
           note: survivor 106 (control): rtl/fec_header.sv:34: u_dispatch.forney_round stuck at 0 ...

The draw is the same as before, since it follows the RTL's text. The top's
mutant 23 is now a stage of partition 2's reset pipeline, after the reset
controller's change to one pipeline instance for each destination, and is
still caught (``resets_together``).

==============================  ========================  ========================
figure                          before                    after
==============================  ========================  ========================
top mutants, all                30 of 30                  30 of 30
top mutants, control            18 of 20                  18 of 20
partition mutants, all          29 of 30                  29 of 30
partition mutants, control      17 of 20                  17 of 20
top coverage, lines/branches    99.755% / 99.711%         99.755% / 99.711%
partition coverage              100% / 100%               100% / 100%
bench runs passing              12 of 12 at each level    12 of 12 at each level
bench simulation, 12 runs       9.4 s (top)               9.8 s (top)
top unit bench tests            7                         8 (``counters``)
==============================  ========================  ========================

The figures before are those of holbaek_fec sign-off 5 and fec_module
sign-off 6. The simulation time is the sign-off's ``rtl_simulation_s``, the
twelve runs' own time without the build, from sign-off 5 and from the top run
above. The partition's run read 10.3 s against 10.3 s before.

Still open
----------

* Top 93 and 100 and partition 6, 93 and 106 survive and will keep
  surviving, since no allowed input tells them from the RTL (above). The
  sign-off did not try to prove them equivalent at the top (the design is too
  large), and its bounded proof of partition 6 stopped at 8 frames.
* Partition 102 is caught by the partition unit bench, which runs in CI,
  but not by the partition's sign-off, which runs only the top bench.
* ``hb_counter`` lines 37 and 38 (saturation) stay uncovered in the sign-off's
  coverage, which counts only the top bench. The unit test covers them.
* The message model still does not wrap its sequence numbers. The model
  checking document now says so plainly and names what covers the wrap.
  ``make model`` was not run.
* No test failed, so no miss is listed.

A probe at the partitions' ports
--------------------------------

After release 1.0 a check was tried in the top bench that would catch
partition mutant 102 with the design's own bench: for each partition, the
flit status that ``hdr_status`` gives with ``hdr_valid`` was queued, and
each flit taken on ``dec_*`` with ``dec_start`` had to carry the same
``dec_status``, the two read through ``dut.u_moduleN``. Run with
``signoff run signoff/holbaek_fec.toml --only design,bench -j 3``:

::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 28 places where the bench reaches inside the design: tb/holbaek_fec_tb.sv:281 dut.u_module0, ...
   FAIL  bench        15 of 20 items passed, 165 s
           fail run/test=replay,seed=3: BENCH FAIL: 401 errors, after: ERROR at 537.000 ns: module 0: dec_status 000110 with dec_start, hdr_status of the flit 000000; ...

The sign-off keeps the design's bench at the design's ports, so a probe of a
partition's ports from the top bench fails ``design`` whatever it finds, and
the check was taken out again; the bench is as released. The top reads
``dec_status`` only in the simulation assertion of ``hb_rx_deliver``, so no
port of the top shows mutant 102, and only the partition unit bench, which
the sign-off counts as an extra bench but not at a release, catches it.

The probe's own misses were not analysed. Five of the twelve runs saw
``dec_status`` differ from the queued ``hdr_status`` (for example 000110
against 000000), while the partition unit bench, which compares both ports
with its own expected status of each flit, passes. Either the probe's model
of the ``dec_ready`` handshake or of the order is wrong, or the two ports
disagree in the full design; this is listed as a weakness found by a probe
and stays open. In the workload run the probe compared 402 flits of each
module without a difference, all of them with status 0, so an offset
between its queue and ``dec_*`` would not show there; in the runs with
errors every difference had 000000 on the queued side, and the top's
counters of corrected symbols, which count from ``hdr_status``, pass the
bench's check against the injected errors. An offset in the probe's queue
is therefore the likelier cause, but it was not confirmed.
