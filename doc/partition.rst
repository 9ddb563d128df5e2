fec_module partition
====================

``fec_module`` holds the transmit encoder and the receive decoder of one
module. The encoder runs on ``core_clk``. The decoder starts on ``rx_clk``,
where beats are framed, syndromes are accumulated and the data beats are
written into the decode buffer, and it continues on ``core_clk``, where the
syndromes are solved and the beats are read back, corrected and handed to the
top. The ports are listed in the Holbaek-FEC interface (section Partition
ports), and the code, the flit format and the receive sequence in the
Holbaek-FEC specification (sections Code and flit format, Receive path).

Units
-----

===================  =====================  ==========  ===================================================
instance             module                 clock       contents
===================  =====================  ==========  ===================================================
``u_tx_encoder``     ``fec_tx_encoder``     core        ``tx_*`` register, parity, ``phy_tx_*`` register
``u_rx_reset_sync``  ``reset_sync``         rx          synchronizer of ``rx_rst_n``
``u_rx_reset_pipe``  ``hb_reset_pipe``      rx          two-stage pipeline after the synchronizer
``u_rx_slots``       ``fec_rx_slots``       rx          framing, admission, commit pointer, request toggle
``u_rx_syndrome``    ``fec_rx_syndrome``    rx          beat register, syndromes, holding register
``u_decode_buffer``  ``fec_decode_buffer``  rx, core    four ``fakeregfile_64x64``, read data register
``u_dispatch``       ``fec_dispatch``       core        permit, capture, solver schedule, stage tags
``g_solver[s]``      ``fec_solver``         core        Berlekamp-Massey solver ``s``
``g_solver[s]``      ``fec_chien_forney``   core        Chien search and Forney evaluation for solver ``s``
``u_header``         ``fec_header``         core        corrected header and flit status
``u_correct``        ``fec_correct``        core        pattern store, read issue, correction, ``dec_*``,
                                                        free-slot pointer
===================  =====================  ==========  ===================================================

The field constants (encoder and syndrome matrices, Forney constants and the
inverse table) are computed at elaboration by the functions of
``fec_gf_pkg``, so every multiply by a constant is an XOR tree. A general
multiply is one AND plane and an XOR tree of at most 64 inputs for each
product bit.

The cycle tables below number the rising edges of one clock from a reference
edge, and each entry says what is registered at that edge. They assume beats
back to back and ``dec_ready`` held high.

Transmit encoder
----------------

Edge T0 registers the first beat of a flit (``tx_start``) at the input
register.

=========  ===========================================================
edge       registered
=========  ===========================================================
T0         ``tx_*`` of beat 0
T1         parity restarted from beat 0, beat 0 in the encoder register
Tb+1       parity updated with beat b (1 to 7), beat b in the encoder
           register
T2 to T9   beats 0 to 7 on ``phy_tx_*``
T9         parity beat in the encoder register
T10        parity beat on ``phy_tx_*``
=========  ===========================================================

The eight codewords are encoded side by side. Each parity bit is one XOR
tree over the four new symbols of its codeword and the four stored parity
symbols. A ``tx_start`` restarts the parity at once, so the flit in progress
is dropped and no parity beat is sent for it. The parity beat takes the
encoder register in the cycle after the eighth beat, so a beat that arrives
in that cycle is not sent. The top leaves that cycle idle.

Receive side
------------

Edge R0 is the ``rx_clk`` edge that registers the first beat of a flit at the
input register.

=========  ===============================================================
edge       registered
=========  ===============================================================
R0         beat 0 in the beat register, with its valid and start
R1         beat 0 admitted or refused, syndromes of beat 0, raw header
           bytes, beat 0 written to address {slot, 0}
Rb+1       beat b (1 to 7): syndromes updated, beat written to {slot, b}
R9         parity beat: final syndromes in the holding register, request
           toggle flipped, commit pointer + 1
=========  ===============================================================

Beats are counted only on ``phy_rx_valid``, so a gap in the beats delays the
later entries by its length. The syndrome step is
S_k = S_k alpha^4k + c0 alpha^3k + c1 alpha^2k + c2 alpha^k + c3 over the four
symbols c0 to c3 that the beat carries for the codeword, which is one XOR
tree of 40 inputs for each of the 256 syndrome bits. The first beat starts
from zero instead of the stored syndromes. The holding register is loaded
from the output of the XOR trees, not from the syndrome register, so the
last beat costs no extra cycle.

A flit is admitted at its first beat if the commit pointer is less than
eight slots ahead of the free pointer and the holding register is free. The
holding register also counts as free if it holds only the flit that ended
just before, because that flit's acknowledge returns at about R14, well
before the new flit's last beat at R18. A flit is committed at its last
beat only if the holding register is free by then. Otherwise it is dropped
and its slot is reused by the next flit. After such a drop the next flit is
admitted only if the holding register is free at its first beat.

Crossing and capture
--------------------

The request toggle crosses to ``core_clk`` through a two-stage synchronizer,
and the holding register is read directly once the toggle has been seen.
Edge C0 is the first ``core_clk`` edge that samples the new toggle value.

=========  ===============================================================
edge       registered
=========  ===============================================================
C0         request toggle in the first synchronizer stage
C1         second stage
C2 (K)     capture: raw header, syndromes of codewords ``NUM_SOLVERS`` to
           7 in the held register, solvers loaded with codewords 0 to
           ``NUM_SOLVERS`` - 1, acknowledge toggle flipped, capture pointer
           + 1
=========  ===============================================================

The holding register is stable from R9 until the acknowledge comes back,
so the capture path is bounded by one period rather than timed as a
synchronous path. The acknowledge passes two ``rx_clk`` stages and frees the
holding register about five ``rx_clk`` cycles after R9. Captures are at
least eight ``core_clk`` cycles apart, because the solvers are busy for
eight. Flits are at least nine ``rx_clk`` cycles apart, so the spacing holds
a capture back only when ``rx_clk`` runs well above ``core_clk``.

Dispatcher schedule
-------------------

In round r solver s takes codeword r ``NUM_SOLVERS`` + s. With four solvers
there are two rounds, and edge K is the capture edge.

=======  ================================  =====================================
edge     solvers 0 to 3                    Chien and Forney units 0 to 3
=======  ================================  =====================================
K        load codewords 0 to 3
K+1      iteration 1
K+2      iteration 2
K+3      iteration 3
K+4      load codewords 4 to 7             input register: codewords 0 to 3
K+5      iteration 1                       search register
K+6      iteration 2                       Forney register
K+7      iteration 3                       patterns of 0 to 3 stored, header fix
K+8                                        input register: codewords 4 to 7
K+9                                        search register
K+10                                       Forney register, solved pointer + 1
K+11                                       patterns of 4 to 7 stored, ``hdr_*``
=======  ================================  =====================================

The fourth iteration is not written back into the solver. Its next-state
value goes straight into the Chien input register, which leaves the solver
free for the load at K+4. With five to seven solvers, round 1 uses solvers 0
to 7 - ``NUM_SOLVERS``, and the others run on zero syndromes while their
stage tags are low. With eight solvers there is one round, and every entry
from K+8 on moves four edges earlier.

Solver
------

The solver is the reformulated inversionless Berlekamp-Massey algorithm. Its
state is delta_0 to delta_6, theta_0 to theta_6, gamma and a 4-bit signed
count k. The load sets delta and theta to (S0, S1, S2, S3, 0, 0, 1), gamma to
1 and k to 0. Each iteration computes

* delta_i = gamma delta_(i+1) + delta_0 theta_i, with delta_7 = 0,
* if delta_0 is not zero and k is not negative, theta_i = delta_(i+1),
  gamma = delta_0 and k = -k - 1,
* otherwise k = k + 1, and theta and gamma are kept.

After four iterations omega = (delta_0, delta_1) and
lambda = (delta_2, delta_3, delta_4), lowest coefficient first. The path
from delta_0 and gamma through one general multiply, one XOR and the select
of theta is the one single-cycle loop of the partition.

Chien search and Forney evaluation
----------------------------------

Edge Ki is the input edge of a round (K+4 or K+8 with four solvers).

=======  ======================================================================
edge     registered
=======  ======================================================================
Ki       lambda, omega and k from the fourth iteration
Ki+1     a root flag for each of the 36 positions i, set where
         lambda(alpha^(i-35)) = 0, the inverse of lambda_1, the degree of
         lambda and the length check
Ki+2     lowest and highest root with their Forney constants,
         omega_0 / lambda_1 and omega_1 / lambda_1, uncorrectable flag
Ki+3     error values stored as patterns in ``u_correct``, counts and
         header fix taken by ``u_header``
=======  ======================================================================

The locator is evaluated at seven anchor positions (2, 7 and so on to 32) by
constant multiplies, and each other position is reached from its anchor by
at most three steps of alpha or alpha^-1 on the lambda_1 term and of alpha^2
or alpha^-2 on the lambda_2 term. The error value at position i, with
locator X = alpha^(35-i), is
e = (omega_0 / lambda_1) X^-3 + (omega_1 / lambda_1) X^-4. It is computed
from the Forney register and goes into the pattern store without a register
of its own.

A codeword is uncorrectable if k is not 4 - 2 deg(lambda) after the fourth
iteration, or if the number of roots among the 36 positions differs from
deg(lambda). A locator with a root outside the codeword therefore fails the
root count. Each codeword's pattern holds a valid bit, a 6-bit position and
an 8-bit value for the lowest and for the highest root (30 bits). Its count
of corrected symbols is deg(lambda), or zero if it is uncorrectable.

Header path
-----------

The header bytes are symbol 0 of codewords 0 and 1, which are always solved
in round 0. At K+7 the raw header captured at K is corrected with the value
of each codeword's lowest root if that root is at position 0, and is
registered. At the same edge the counts of round 0 are summed by an adder
tree and kept with the OR of its uncorrectable flags. At K+11 the counts of
round 1 are added, and ``hdr_data``, ``hdr_status`` and ``hdr_valid`` are
registered together with the flit's slot. The count in ``hdr_status`` is
forced to zero when the flit is uncorrectable. With eight solvers the header
is registered at K+7.

Correction and dec_*
--------------------

=======  ===============================================================
edge     registered
=======  ===============================================================
K+10     solved pointer + 1, the slot becomes readable
K+11     read of beat 0 (read enable and address at the macros)
K+12     beat 0 in the read data register, read of beat 1, flit status
         stored for the slot
K+13     beat 0 corrected on ``dec_*``, with ``dec_start`` and
         ``dec_status``
K+20     beat 7 on ``dec_*``
=======  ===============================================================

The read data register sits next to the macros and is loaded by every read.
Byte j of beat b is symbol 4b + j/8 of codeword j mod 8, so the byte is
corrected by each valid root of that codeword whose position matches. The
corrected beat goes into an output queue of two entries, the ``dec_*``
register and a skid register behind it.

A beat on ``dec_*`` is taken at the end of a cycle in which ``dec_valid`` is
high and ``dec_ready`` was high in the cycle before. Reads are issued while
fewer than three beats are between the read and the take, or exactly three
with one taken in the same cycle. This keeps room for every read in the read
data register, which has no hold. With ``dec_ready`` high a beat leaves in
every cycle.

Slot life cycle
---------------

The decode buffer has eight slots of eight beats. Slot s holds addresses 8s
to 8s + 7 in all four macros, and its pattern and status entries in
``u_correct`` have the same index. Every pointer has four bits with the slot
in the low three, so a full buffer differs from an empty one in bit 3.

==========  ============================================  ======================
state       entered when                                  pointer
==========  ============================================  ======================
written     a flit is admitted, beats written R1 to R8    commit pointer (rx)
committed   the holding register is loaded at R9          commit pointer + 1
captured    the core side captures the syndromes (K)      capture pointer + 1
solved      the last round reaches the Forney register    solved pointer + 1
            (K+10)
read        the read of beat 7 is issued                  issue pointer + 1
free        beat 7 has entered the output queue           free pointer + 1
==========  ============================================  ======================

The free pointer is converted to Gray code in a register on ``core_clk``,
passed through two-stage synchronizers into ``rx_clk`` and converted back to
binary there. It changes by one at most once in eight cycles, so the rx side
sees either the old or the new value, and its copy is at most about four
cycles late, which only delays an admission. A flit that is dropped at its
last beat, or cut short by a new ``phy_rx_start``, leaves its beats in the
slot without a commit, and the next flit writes over them.

At the line rate a slot is held from R1 until about R0 + 35, when the rx side
sees it free again, so four slots are in use and the other four absorb a
``dec_ready`` stall of about 36 cycles before flits are dropped. This figure
is derived from the tables above and was not measured.

Resets
------

``rx_rst_n`` passes ``u_rx_reset_sync`` and the two-stage
``u_rx_reset_pipe`` into ``rx_srst_n``, and ``core_srst_n`` comes from the
top's reset pipeline, already in step with ``core_clk``. The crossing
state of each side is cleared through the permit handshake rather than by
its own reset alone, so both sides restart from cleared state together.

==================================  ====================================================
condition                           registers cleared
==================================  ====================================================
``rx_srst_n`` low                   beat valid and start, ``rx_alive``, framing
``permit`` low as seen on rx_clk    request toggle, commit pointer, holding-register flag,
                                    framing
``core_srst_n`` low                 ``permit``, capture spacing, solver schedule, stage
                                    tags, header status and ``hdr_*``, registered
                                    ``dec_ready``, encoder and ``phy_tx_*`` control
``core_srst_n`` or ``permit`` low   core copies of the request and acknowledge toggles,
                                    capture, solved, issue and free pointers, beats in
                                    flight, ``dec_*`` and skid register
==================================  ====================================================

The data registers (beats, syndromes, solver state, patterns, statuses) have
no reset. Each of them is qualified by a valid bit or a pointer that has one.

An ``rx_rst_n`` alone runs in this order:

#. ``rx_srst_n`` falls at the second ``rx_clk`` edge after the fall of
   ``rx_rst_n``. Framing stops, and the next ``rx_clk`` edge clears
   ``rx_alive``. Later beats are dropped.
#. Two ``core_clk`` edges later the core side sees ``rx_alive`` low and
   stops capturing. A flit that was committed but not yet captured is lost.
#. The core side solves and delivers every flit that it has captured, with
   ``dec_ready`` obeyed as usual.
#. When the free pointer equals the capture pointer and ``dec_valid`` is
   low, ``permit`` falls and the core copies of the crossing state are
   cleared.
#. Two ``rx_clk`` edges later the rx side sees ``permit`` low and clears its
   crossing state.
#. Once ``rx_srst_n`` is high and ``permit`` is seen low, ``rx_alive``
   rises. A short rx reset therefore waits here until the drain is done.
#. About three ``core_clk`` edges later ``permit`` rises. Once the rx side
   sees it, framing starts again from the next ``phy_rx_start``.

A ``core_srst_n`` alone clears the core side at its first edge and drops
``permit``. Two ``rx_clk`` edges later the rx side stops framing and clears
its crossing state. ``rx_alive`` stays high, so ``permit`` rises at the
first edge after the reset ends, and the rx side runs again two ``rx_clk``
edges later. The core reset must last at least three ``rx_clk`` cycles for
the rx side to see it, which its minimum length (specification, section
Clocks, resets and crossings) covers.

Shared resources
----------------

==================  ======================================  ==============================================
resource            requests that meet                      outcome
==================  ======================================  ==============================================
decode-buffer slot  a new ``phy_rx_start`` while a flit is  the new flit takes the slot, and the old one
                    in progress                             is never committed
decode-buffer slot  rx write and core read                  never meet, because the rx side writes only
                                                            free slots and the core side reads only
                                                            solved ones
holding register    commit of a flit while the previous     the previous flit keeps it, and the new flit
                    handover is still open                  is dropped at its last beat
solvers             a capture within eight cycles of the    the capture waits, and the holding register
                    previous one                            stays busy until it is done
macro read port     read issue and a full output queue      the read waits until a beat is taken
``dec_*`` register  a corrected beat and ``dec_ready`` low  ``dec_*`` holds, the beat goes to the skid
                                                            register, and reads stop
pattern and status  Forney write and correction read of     the last patterns are stored at K+11 and the
entries             one slot                                status at K+12, before beat 0 is corrected
                                                            in the cycle that ends at K+13
encoder register    parity beat and a ``tx_*`` beat in the  the parity beat is sent and the other beat is
                    same cycle                              lost
==================  ======================================  ==============================================

Measured latency
----------------

The unit testbench (``make -C tb/unit test``) loops ``phy_tx`` back into
``phy_rx`` and measures both depths over the first 170 flits of each run,
which are sent back to back with ``dec_ready`` high. A depth is counted in
``core_clk`` periods from the ``rx_clk`` edge that registers the first beat
to the end of the cycle in which ``hdr_valid``, or the first beat on
``dec_*``, is high. ``rx_phase`` is the offset of ``rx_clk`` in ns.

=======  ====================================  ===============  ===============
solvers  run                                   ``hdr_valid``    first ``dec_*``
=======  ====================================  ===============  ===============
4        ``+rx_phase=0.9``                     23               25
4        ``+rx_phase=0.1``                     23               25
4        ``+rx_phase=0.5 +rx_period=0.998``    23               25
4        ``+rx_phase=0.5 +rx_period=1.003``    23 to 24         25 to 26
8        ``+rx_phase=0.9``                     19               21
=======  ====================================  ===============  ===============

Solver counts of 5 to 7 have the schedule of 4. They pass lint but are not
simulated.

Four-state check
----------------

``make -C tb/unit xcheck`` runs the partition in Icarus Verilog with
four-state values. It loops ``phy_tx`` into ``phy_rx`` with random byte
errors and a random ``dec_ready``, applies an rx reset and a core reset in
the traffic, and fails if ``phy_tx_valid``, ``phy_tx_start``, ``hdr_valid``,
``hdr_status``, ``dec_valid``, ``dec_start`` or ``dec_status`` is unknown in
any cycle after the first reset. It also fails if these outputs are known
before the first clock edge, since the check could then not see an unknown
value at all. RTL simulation takes the else branch of an ``if`` with an
unknown condition, so it can hide an unknown enable that a gate-level
simulation would show.
