Holbaek-FEC specification
=========================

Holbaek-FEC protects one long-reach x64 UCIe link of the retimer with a
Reed-Solomon code and a local replay. The block has four module partitions
(``fec_module``, instances ``u_module0`` to ``u_module3`` from west to east),
one for each 16-lane module, and a shared top (``holbaek_fec``). It is built
in ASAP7 for a 1.0 GHz core clock and signed off at SS (0.63 V, 100 C) with
5% OCV, with hold also checked at FF.

Each module carries its own link. The adapter hands the top 256-byte flits as
eight 256-bit beats. The top adds a two-byte link header, stores the flit in
the module's replay memory and passes it to the partition, which appends 32
parity bytes and sends nine beats to the PHY. In the other direction the
partition decodes the nine received beats, corrects up to two bytes in each
of the eight codewords and returns the flit to the top, which checks its
sequence number and delivers it to the adapter. A flit that cannot be
corrected is requested again from the far end and never reaches the adapter.

The ports and registers are given in the interface specification
(``doc/interface.rst``).

Code and flit format
--------------------

The code is RS(36,32) over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and primitive element alpha = 0x02. The
generator polynomial is g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3).
The code is systematic. A codeword is written as 36 symbols c_0 to c_35 in
the order of transmission, where c_i is the coefficient of x^(35-i). Symbols
c_0 to c_31 are data, and c_32 to c_35 are the remainder of the data
polynomial times x^4 divided by g(x). The syndromes are S_k = c(alpha^k) for
k = 0 to 3, and an error in symbol i has the locator alpha^(35-i).

Byte j of a 256-bit beat is bits 8j+7 to 8j. A flit is spread over eight
codewords byte by byte:

================  ==============================================
beat              mapping
================  ==============================================
data beat b, 0-7  byte j is symbol 4b + j/8 of codeword j mod 8
parity beat 8     byte j is symbol 32 + j/8 of codeword j mod 8
================  ==============================================

Each beat therefore carries four consecutive symbols of every codeword, so
an encoder or syndrome unit handles four symbols of each codeword per cycle.
A burst of up to 16 consecutive bytes in a beat is corrected, because it
places at most two bytes in each codeword.

Link header
-----------

Bytes 0 and 1 of beat 0 form the link header. The adapter sends them as
zero, and the top delivers them as zero. The header is the 16-bit value
{byte 1, byte 0}:

======  =======  ===================================================
bits    field    meaning
======  =======  ===================================================
1:0     type     0 NOP, 1 data, 2 init, 3 init with the peer seen
7:2     seq      sequence number of a data flit; for a NOP, the
                 number of the next flit to be sent whole
13:8    ack      the sequence number that the sender's receiver
                 expects next, which acknowledges every earlier flit
14      nak      1 while the sender's receiver waits for a replay
                 from ``ack``
15      req      toggled by the receiver for each new replay request
======  =======  ===================================================

Init flits carry zero in every other field, and so do the payload bytes of
NOP and init flits. The sequence space has 64 numbers, twice the 32-flit
replay window. Arithmetic on sequence numbers is modulo 64.

Transmit path
-------------

Adapter beats are accepted into a flit buffer of ``TX_BUFFER_BEATS`` (10)
entries for each module. ``adp_tx<m>_ready`` is registered and is high while
the buffer has room for the beats that can still arrive behind it. The
adapter may pause within a flit. The top counts accepted beats, so the first
beat of every flit is known, and a data frame starts only when the buffer
holds every beat of the flit that the frame needs. While the buffer drains,
it refills, so one flit per nine cycles is sustained while the adapter
keeps valid high. Ready falls in some cycles, because a frame carries eight
beats in nine cycles. The port's input register counts as one of the
``TX_BUFFER_BEATS`` entries, and ready is set for the next cycle while the
occupied entries, the beat in the port register and a beat that a high
ready can still bring leave at least one entry free.

The PHY transmit port sends frames of nine cycles back to back from the end
of reset. Each frame's type is decided at its start, in this order:

#. a pending replay gives a replay frame of the next flit to replay;
#. a flit that the buffer holds whole, with fewer than 32 flits
   unacknowledged and the peer confirmed, gives a data frame;
#. in the init state, an init frame;
#. otherwise a NOP frame, so that acknowledgements keep flowing.

The top issues one operation a cycle on the module's replay memory
(``fakeram7_256x256``, one port). Flit s is stored at addresses
{s[4:0], beat[2:0]}. In the first eight cycles of a frame the top either
reads beat b from the memory or takes it from the flit buffer and writes it
to the memory, and the ninth cycle is idle. A beat that is sent for the
first time is written in the same cycle, so a beat is held either in the
buffer or in the memory, and every accepted beat is written exactly once.
Replayed beats are read back. Because a frame never reads a beat that is
still in the buffer, no write-back buffer or bypass is needed.

The sequence number is assigned when a flit's data frame starts and written
into beat 0 before the beat is stored. The ack, nak and req fields are
written into beat 0 on the way from the memory stage to the partition, so
replayed flits carry
current ones. The partition registers ``tx_*`` at its south edge, runs eight
four-symbol-parallel encoders, passes the eight data beats through and sends
the parity beat in the ninth cycle. ``phy_tx<m>_*`` is registered at the
north edge.

A frame can be abandoned by a replay request (see below). The top then
starts the replay frame at once, and the partition drops the encoder state
of the abandoned flit and starts on the new ``tx_start``. The far end
discards the incomplete flit. If the abandoned frame was the first
transmission of a flit, the beats that it had written stay in the memory,
its other beats stay in the buffer, and the flit is resumed as a data frame
after the replay, reading its first beats from the memory and taking the
rest from the buffer.

Receive path
------------

#. ``phy_rx<m>_start`` marks the first of a flit's nine beats. Beats are
   counted on ``phy_rx<m>_valid``, which can drop between beats. A start
   before the ninth beat ends the flit in progress, which is discarded.
#. On ``rx_clk`` the partition accumulates the 32 syndromes (8 codewords by
   4 symbols) and writes the eight data beats into one 8-beat slot of the
   decode buffer (four ``fakeregfile_64x64`` side by side, 8 slots).
#. At the end of a flit the syndromes and the raw header bytes are loaded
   into a holding register, and a request toggle is sent to ``core_clk``
   through a two-stage synchronizer. The core side captures the holding
   register and returns an acknowledge toggle, which frees it. The request
   toggle also marks the slot as full.
#. On ``core_clk`` a dispatcher hands the eight codewords to the
   ``NUM_SOLVERS`` Berlekamp-Massey solvers, two codewords to each solver at
   the planned four. A solver takes four cycles a codeword, one iteration a
   cycle. A codeword with zero syndromes still takes its turn, so every flit
   has the same decode schedule.
#. Chien search and Forney evaluation give up to two error positions and
   values for each codeword, and flag a codeword that cannot be corrected.
#. When all eight codewords are solved, the corrected header and the flit's
   status go to the top on ``hdr_*``. The status flags the flit as
   uncorrectable if any codeword is. The top decides there whether the flit
   is delivered, and acts on its ack and NAK fields.
#. The correction stage reads the slot beat by beat, adds the error pattern
   and registers the beat at the south edge (``dec_*``). The first beat of a
   flit leaves at least two cycles after the flit's ``hdr_valid``.
#. The top delivers or drops each flit as decided, and delivered beats go
   to an output FIFO of ``RX_FIFO_BEATS`` (6) entries, the port register
   included, that drives
   ``adp_rx<m>_*``. The FIFO is bypassed when it is empty. ``dec_ready``
   follows its free count, so the whole ready loop (port register,
   ``dec_ready`` register, ``dec_*`` register) never loses a beat.

A slot is free only when its beats have been read and its solved pattern is
no longer needed, so a flit's syndromes are never overwritten before its
beats are read out. A flit that finds no free slot at its first beat, or finds the holding
register still busy at its last beat, is dropped whole on the ``rx_clk``
side, and its slot is reused. (Testing the holding register at the first
beat would drop every second flit of a back-to-back stream, because the
previous flit's syndromes are still being handed over then.) The top
then sees a sequence gap and requests a replay, so adapter backpressure never
corrupts data. During a stall long enough to fill the buffer, the headers of
dropped flits are lost too, so acknowledgements stop and the transmit window
can fill. The transmit side then waits until the stall ends and the replay
has completed.

Delivery rules
--------------

The receiver keeps the sequence number that it expects next, a flag that it
waits for a replay, the req bit and a replay timer. For each flit on
``hdr_*``:

==================================  ==============================================
flit                                action
==================================  ==============================================
uncorrectable                       drop; a new request unless one is waiting
data, seq equal to the expected     deliver; expected + 1; the wait ends
data, seq 1 to 32 behind            drop as a duplicate
data or NOP, any other seq          drop; a new request unless one is waiting
NOP, seq equal to the expected      drop
==================================  ==============================================

A new request sets the wait flag, toggles req and restarts the timer. While
the wait flag is set, every transmitted header has nak = 1 and ack equal to
the expected number, so a lost NAK is repeated. If the timer reaches the
replay timeout (``CONTROL.replay_timeout``) before the expected flit arrives,
a new request is made. Only correctable flits update the transmitter's
state from their ack, nak and req fields.

Replay and acknowledgement
--------------------------

The transmitter keeps the oldest unacknowledged sequence number, the number
of flits that are fully stored, and the last req value that it has seen. An
ack value between the oldest unacknowledged and the next new number, both
included, releases every flit before it. Other values are ignored.

A header with nak = 1 whose req differs from the last one seen is a new
replay request. The transmitter then abandons the frame in progress and
replays from the flit named by ack, up to the last fully stored flit. A new
request during a replay restarts it from the new point. A header with
nak = 0 updates the last req value without a replay. A request whose
range is empty (ack equal to the next flit to be fully stored) still abandons
the frame in progress, so a partly sent flit is resumed at once. A request
whose ack lies outside the window is ignored, apart from the req value. A
replay continues through flits that are acknowledged while it runs.

Replay latency counts from the cycle in which the corrected header that
carries the NAK leaves the partition (``hdr_valid``) to the first replayed
beat at ``phy_tx<m>_data``. The top decides on the request in the cycle in
which ``hdr_*`` arrives from the partition's output register and registers
the memory read in the same cycle (1). The memory reads (1), and the read
data is registered next to the macro (1), where the ack, nak and req fields
are inserted on the way to the partition. The partition registers ``tx_*``
(1), encodes (1) and registers ``phy_tx`` (1). The total is 6 cycles against
the limit of 8.

Link initialization
-------------------

Each end has two link states, init and active. A core reset puts both the
transmitter and the receiver of every module in init. Each end sends init
flits, with type 2 until it has received an init flit of the peer and type 3
after that.

After each of its core resets, an end discards every received flit for one
replay timeout after the end of the reset. The cycles are given in the
Holbaek-FEC interface, section Resets. Flits from the peer's earlier
session are still in flight for up to one round trip, and this flush keeps
them from being taken as confirmation. The replay timeout must therefore be
at least one link round trip. The flush always lasts the reset value of
``replay_timeout``, 256 core cycles, so the block supports link round trips
of up to 256 core cycles.

====================================  ============================================
event in init                         action
====================================  ============================================
init flit of type 2                   the peer is seen; send type 3 from now on
init flit of type 3                   the peer is seen and has seen this end; go
                                      active
NOP or data after the peer is seen    go active; the flit is dropped
NOP or data before that               drop
uncorrectable flit                    drop, with no replay request
====================================  ============================================

In the active state an end starts with expected, next and oldest
unacknowledged numbers at zero, and sends NOP frames. It takes adapter
data, and starts data frames, only once it has received a correctable NOP or
data flit in the active state, because only then has the peer confirmed the
init as well. Until then ``adp_tx<m>_ready`` stays low. An init flit of
type 3 in the active state is the peer's last init and is ignored. An init
flit of type 2 in the active state means that the peer has been reset. The
end then restarts. It abandons the frame in progress, clears its sequence
and acknowledgement state, including req and the last req value seen, drops
the flits that were not acknowledged together with the beats in its flit
buffer, goes to init with the peer seen, and drops further adapter beats up
to the next flit boundary. A core reset at one end is therefore a link
reset. A flit that was not acknowledged at the reset is lost, or is
delivered once if it was already on the link, and no flit sent before a
restart is delivered after it. The flit that takes an end active is dropped
whole, so its ack, nak and req fields are not used. No flit that an end has
accepted after both inits were confirmed is lost to the handshake, because
neither end accepts adapter data before that point.

Two Murphi models, of the messages between the link ends and of the
top's replay pipeline (``make model``), check these rules. Their sizes,
results and the decisions that they settled are given in the Model checking
document.

Latency budgets
---------------

Decode latency counts from a flit's first beat at ``phy_rx<m>_data`` to its
first corrected beat at ``adp_rx<m>_data`` and is limited to 34 core cycles.

=============================================================  ======
step                                                           cycles
=============================================================  ======
nine beats, input register, last syndrome update               11
syndrome crossing, including phase                             3
eight codewords over four solvers                              8
Chien search and Forney evaluation                             3
buffer read, correction, ``dec_*`` register                    2
output FIFO bypass to the adapter port                         2
total                                                          29
=============================================================  ======

``hdr_valid`` of a flit comes at least ``HDR_DEPTH_MIN`` core cycles after
the flit's first beat at ``phy_rx<m>_data``, and exactly that many in the
fastest phase of the crossing. ``HDR_DEPTH_MIN`` is 23 for ``NUM_SOLVERS``
of 4 to 7 and 19 for 8. Eleven steps of that path are ``rx_clk<m>`` cycles,
so an ``rx_clk<m>`` faster than ``core_clk`` can bring ``hdr_valid`` one
cycle earlier. The partition's own share of the decode latency,
from the first beat at ``phy_rx`` to the first beat on ``dec_*``, is 25 or 26
cycles with four solvers. A testbench, which sees only the ports,
measures replay latency from the first beat of the NAK-carrying flit at
``phy_rx<m>_data`` plus ``HDR_DEPTH_MIN``, or plus ``HDR_DEPTH_MIN`` - 1
where ``rx_clk<m>`` runs faster than ``core_clk``, so that its figure is
never below the true latency.

Clocks, resets and crossings
----------------------------

=============  ==========================  ==============================
clock          source                      domain
=============  ==========================  ==============================
``core_clk``   retimer PLL, southwest      top logic, partition decode,
               corner, 1.0 GHz             correction and transmit
``rx_clk<m>``  module m's PHY, 1.0 GHz,    partition m's syndromes and
               asynchronous                decode-buffer write side
``apb_clk``    management, 100 MHz,        APB interface
               asynchronous
=============  ==========================  ==============================

The crossings are the decode buffer (data in the macros, slot state by
toggle and Gray pointer), the syndrome holding register (qualified by its
toggle), the free-slot pointer back to ``rx_clk``, the reset state of each
side of a crossing into the other, and APB accesses. Every synchronizer has
two stages.

``core_rst_n`` is synchronized once at the top and sent through pipelines of
equal depth to the top logic and to each partition (``core_srst_n``), so
that every part leaves reset in the same cycle. ``rx_rst<m>_n`` is
synchronized in partition m and ``apb_rst_n`` at the top, and each passes a
two-stage pipeline of its own clock after its synchronizer. Only the reset
synchronizers use flops with an asynchronous reset, and the rest of the
logic is reset synchronously. A synchronizer's output falls as soon as its
reset is asserted, so no logic but a pipeline reads it, and every register
sees the reset at the same clock edge.

=====================  ==========================================================
reset alone            effect
=====================  ==========================================================
``core_rst_n``         link reset of every module (see link initialization);
                       the decode buffer, holding registers and output FIFOs
                       are cleared, and the rx side of each partition drops
                       incoming flits until the core side is out of reset;
                       once the APB side has seen it, APB accesses
                       complete at once with ``apb_pslverr`` and no effect
``rx_rst<m>_n``        partition m's rx side is cleared and drops incoming
                       flits; the core side first delivers every flit whose
                       syndromes it had captured, then clears its copies of
                       the crossing state, and only then lets the rx side
                       leave reset; the link state is kept, and flits lost
                       at the rx side are recovered by replay
``apb_rst_n``          the APB side is cleared; an access that the core side
                       had started completes there without a response
=====================  ==========================================================

The minimum length of ``core_rst_n`` is 40 ns, four ``apb_clk`` periods, so
that the APB side sees every core reset. The minimum length of
``rx_rst<m>_n`` and ``apb_rst_n`` is four periods of their own clock. Each
crossing holds both of its ends cleared until both sides are out of reset,
so a reset at its minimum length clears every pipeline and handshake that it
touches. No port accepts a transfer while the logic behind it is in reset:
``adp_tx<m>_ready`` is low, ``adp_rx<m>_valid`` is low, PHY beats are dropped
and ``apb_pready`` answers with an error.

Scan
----

In the ``shift`` mode every clock runs at 100 MHz from its own port.
``scan_mode`` bypasses the reset synchronizers and holds the macros'
enables low. ``scan_en`` is the test enable of every clock gate and selects
the scan input of every flop. Each chain holds the flops of one clock domain,
so no lockup latch is needed.

===============  =====  ======================================
level            chain  clock
===============  =====  ======================================
``fec_module``   0-2    ``core_clk``
``fec_module``   3      ``rx_clk``
``holbaek_fec``  0-15   partition m's chains at 4m to 4m+3
``holbaek_fec``  16-18  ``core_clk``
``holbaek_fec``  19     ``apb_clk``
===============  =====  ======================================

The flops become scan flops after the floorplan, and the chains are
stitched after global placement. Within a clock domain a chain runs through
the flops of each clock gate in turn, in a serpentine over 5.4 um bands, and
the groups follow each other by their centres. The flops behind one gate
share a subtree of the clock tree, so only the hops between groups see the
skew between subtrees, which keeps shift-path hold repair small. A
synchronizer's second stage always follows its first, so no chain ends on a
first stage. The ASAP7 scan flop has only an inverted output, so a chain
inverts once for each flop on it.

=============  =====================  ================
level          chains                 longest chain
=============  =====================  ================
fec_module     1,814 / 1,814 / 1,813  1,814 flops
               / 829
holbaek_fec    6,690 / 6,690 / 6,688  6,690 flops
               / 93 (own chains)
=============  =====================  ================

The lengths are those of the final layouts of make signoff 7, traced and
shifted by ``make scan-shift``. The two-stage reset pipelines on
``rx_clk`` and ``apb_clk`` made the receive and APB chains two flops longer
than in the layouts of release 1.0; the top's earlier placement runs in the
run records had 6,684 flops on each of its own core_clk chains. The top's chains 0-15 are the
partitions' chains, passed through.

Memories
--------

==================  =====================  =====  =========================
memory              macro                  count  clocks
==================  =====================  =====  =========================
decode buffer       ``fakeregfile_64x64``  4 per  write ``rx_clk``,
(64 x 256 bits)     (1R1W)                 part.  read ``core_clk``
replay buffer       ``fakeram7_256x256``   4 at   ``core_clk``
(256 x 256 bits)    (one port)             top
==================  =====================  =====  =========================

Both macros have a typical view only, so timing carries a 10% derate on
them. Their read data (218 ps) is registered next to the macro. Every macro
sits behind a wrapper module. The project supplies the simulation model of
``fakeregfile_64x64``, because the one shipped with the kit has other ports.

Floorplan
---------

The die is 628.128 by 209.52 um (3.0:1), fixed at RTL freeze. The four
partitions, 148.176 by 108 um each, stand in a row along the north edge with
channels of 10.368 um (12 um at most), each facing its PHY module across
a band of 2.16 um at the edge (below), not abutting it directly. After
the tree and global route of the first full pass, on a trial outline of
151.2 by 112.32 um, a partition held 8,390 um2 of cells, taps and macros,
51.1% of its core. The frozen core of 146.0 by 105.8 um gives that area 54%,
and the partition's width was chosen to give the die its 3:1 shape. Below
the partitions the top's strip is 90.4 um high, with a 10 um channel to
them. Each module has a column of the strip under its partition. The
column's replay memory (33.25 by 84 um, pins on M4 along one side edge)
stands at the west side of the column in MY, with its pin edge facing the
module's top logic, which fills the rest of the column (about 115 um wide).

Adapter pins are on the south edge under their modules in module order, off
the memories' spans. ``core_clk``, ``apb_*``, ``core_rst_n``, ``apb_rst_n``,
the rx resets and the scan pins are at the southwest corner. PHY pins and
``rx_clk<m>`` are on the north edge, each directly above its partition pin.
The partitions stand 2.16 um (eight rows) below the edge. That band has
rows and taps of its own, and each PHY port has a buffer in it
(``BUFx2``, ``BUFx4`` on ``rx_clk<m>``), placed by script next to its
pin, at most 0.36 um to the side (holbaek_fec set-back 2). With the ports
on the partitions' pins, shape on shape, as the requirements' abutment
reads, the 2,068 PHY nets had neither a wire nor a buffer, and sign-off
wants a buffer at every port that switches; the band departs from the
abutment by its 2.16 um and one buffer on each PHY signal.

Inside a partition the receive path takes the west part and the transmit
path a column on the east, each sized by its cell area from synthesis
(about 95 and 23 um at the estimate). Data flows north to south on receive
and south to north on transmit. The four decode-buffer macros stand in the
middle of the receive part, between the syndrome logic and the correction
stage. ``rx_clk`` enters at the north edge above the syndrome logic, and
``core_clk`` at the south edge in the middle.

Partitions route on M1 to M5 and the top on M1 to M7. The partition grid has
M1 and M2 rails, M5 straps and M6 straps as its supply pins. The top adds
M7 straps and an M8 and M9 mesh fed from bump sites. The static IR drop
limit of 3% is shared as 2.2% at the top and 0.8% in a partition, with 2 mW
for each ``fakeregfile_64x64`` and 8 mW for each ``fakeram7_256x256``.

The top's M8 and M9 straps are 1.8 um wide at a pitch of 6.4 um for each
rail, below the 2 um width limit of the design rules. Sign-off takes M7 to
M9 at 0.4 ohm a square, so the mesh carries the block's current sideways
from the bumps. Over each partition the M7 straps belong to a grid of the
partition's own (0.544 um at 10.8 um), placed so that a VSS and a VDD strap
stand 0.544 um either side of the partition's middle. Sign-off feeds a
block's current into the middle of each of its supply pins, and the core
grid's M7, 4.8 um from there, left that current on the M6 pins.

The power bumps stand in five rows 43.2 um apart (y = 21.6 to 194.4 um).
Along a row VDD and VSS bumps alternate every 32 um, and they swap places
from one row to the next, so each rail's nearest bumps are 53.8 um apart.
A bump's 16 um pad joins the M9 strap of its rail under its middle, and
sign-off feeds that strap at eight points 2 um apart over the pad's height
(``flow/scripts/bump_sources.py``). With this grid and bump map the top reads 1.82%
of static drop on VDD and 1.90% on VSS, with 47.6 mW for each partition
(holbaek_fec IR check in the run records). The first grid, with 1.6 um straps every 32.4 um, four bump rows and one feed
point for each bump, read 10.18% at the partitions' middles (holbaek_fec
sign-off 1).

Clock trees
-----------

``core_clk`` enters at the west edge (71 um from the south-west corner) and
runs on one trunk of ``BUFx24`` to four taps in the channel between the
strip and the partitions, one under each partition's clock pin. The trunk
goes from a root beside the pin to the middle of the die, then on branches
of equal length to the middles of the two halves and on to the taps, in
stages of at most 170 um (five buffers from the pin to every tap). Its nets
carry a non-default rule of wider spacing (0.048 um on M5, 0.072 um on M6
and M7) and are routed by the router on the clock layers M5 to M7, not by
script. The plan's wider wires are left out: with the next width of the M6
and M7 width tables (0.16 um) the global router stopped at once on an edge
usage underflow (``GRT-0228``, holbaek_fec clock tree 8), and the plan's
review puts their gain at about 7 ps a stage. Each tap drives its partition's pin and the two
roots of its strip column, one for the column's clock gates and one for its
ungated registers. The strip's sinks belong to the tap nearest them along
x, so the shared registers (``u_registers``, ``u_apb``, ``u_reset``) join
the columns beside them. The tree builder builds only the column roots'
trees and the trees behind the clock gates. After the tree, each column's
ungated registers are delayed until they meet its gated ones at SS, and
then the column or its partition pin, whichever is earlier, is delayed
until the column's registers meet the partition's (its pin plus the mean
arrival inside it, which the partition's views give).

The latest sink across the hierarchy must stay within 600 ps at SS with the
late derate, and the plan keeps 20 ps of that in reserve. The partition's
share is derived from its own tree. A partition has 5,534 core_clk sinks,
659 of them ungated registers and 4,786 behind 89 clock gates, and its
farthest corner lies 182 um from its pin. At SS a ``BUFx24`` stage with a
short wire and 15 to 25 fF of load takes 30 to 36 ps, a leaf with 20 to 26
registers about 42 ps, and a clock gate (``ICGx1``) about 37 ps. The gated
registers, which set the latency, need two levels to reach the gates, the
gate, and two levels below it, about 22 + 2 x 35 + 37 + 2 x 40 = 209 ps, and
the wire to the farthest corner adds about 40 ps. That gives a partition
budget of 250 ps, rounded up to 280 ps with at most 50 ps of register skew,
and leaves 300 ps for the trunk to every tap. The ungated registers need
three levels and a leaf (about 170 ps) and are delayed to meet the gated
ones.

As built, the partition's tree reaches its latest sink at 347.3 ps with
81.3 ps of skew (fec_module sign-off 6), over that budget. The tree builder
reaches the gates through four levels, one of them a delay buffer, clusters
them in fours, builds the large gated groups (256 registers) three levels
deep, and delays the ungated registers by five buffers to match; no option
of the tree builder shortened the gated path (fec_module clock tree 6 to 9
in the run records), so meeting the budget needs a gate tree built by
script. ``rx_clk`` shows the same pattern with three gates (latest sink
273.2 ps against a plan of about 150 ps). Such a gate level is in the flow
as an option (``PARTITION_TREE = gate``): the gates are grouped by
position, eight groups at core_clk, each reached by a buffer at its centre
from a gate root beside the pin; a gate of 200 registers or more is split
in two with the same clock and enables; and the tree builder builds only
below the gates and below a register root for the ungated registers. At
the tree step it reaches the latest core_clk register at 313.3 ps and
rx_clk's at 243.0 ps, against 355.9 and 293.0 ps for the stock tree on the
same placement (fec_module clock tree 10 to 17). The rest of the spread
comes from each gate's own tree, which is about 45 ps deeper for 256
registers than for 30. Its whole sign-off passes 27 groups but fails the
partition's IR drop (VDD 0.802% against 0.8%, at a clock buffer by the east
edge, its clock buffers drawing 1 mW more; fec_module clock tree 17 in the
run records), so the partition is built with the stock tree. The trunk's stages on the final
top are listed below (``make trunk-table``), from the layout of make
signoff 7 (variant ``slew``: the flow's top, the edge, timing and slew
ECOs, with the whole top routed again after the timing repair) with its
own extraction: the taps are reached in 294.7 to 304.0 ps at SS (207.2 to
217.1 ps at FF), so two of them miss the 300 ps budget, by 1.7 and
4.0 ps. The routes of earlier layouts of the same flow reached them in
294.5 to 317.9 ps. The middle node drives both
branches (317 um of pins' span) and is the slowest stage. Stage delays are
from a buffer's input to the latest input that it drives, and the span is
that of the net's pins.

.. include:: generated/trunk_stages.rst

Macro clock pins are taken off the clock nets before the tree is built,
because the tree builder would otherwise give them a tree of their own and
delay the register tree to match it. After the tree each macro clock pin
gets a clock buffer of its own, driven from the net above the ungated
registers' leaf buffer nearest to the pin, so that it is clocked at the
leaf level. The leaf is found by the buffers' positions, which later stages
keep, and not through a register, which a later stage can move to another
leaf. The buffer stands on the nearest M5 VDD strap to the left of the pin,
because beside the macro's halo, where the core straps are cut, a pair of
``BUFx24`` drew its current along 3 um of rail and read 1.08% of drop
(fec_module sign-off 2). A replay memory, whose pin stands far from the
registers, is driven from one level higher, and so is a decode buffer's
read clock, whose nearest ``core_clk`` leaf stands 56 to 71 um away. Clock
gate clock pins stand above their own subtrees, so skew is measured at
registers and macro pins only.

A planned offset is allowed only at an SRAM clock pin or a solver loop
register group, never at a port register, and is at most 120 ps. Port
budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``), because the adapter's and the PHY's trees are matched
to this block's. With no offset at port registers, that mean equals the
tree's own latency, which is what the neighbours match, and the port skew
check holds every port register to it. The skew schedule lists each planned
offset with the path that it serves. Neither level plans one: the replay
memories are driven from two levels higher so that they arrive with the
strip's registers (526.6 against 530.6 ps at SS on the routed layout of
clock tree 8), and the decode buffers' clock pins stand at the leaf level,
so each schedule is empty with its reason, and any difference counts as
skew.

Partition port budgets
----------------------

The PHY ports of a partition face the PHY at the north edge, 2.16 um and
one port buffer away, so the block's own 350 ps budgets apply at the
partition's pins. Flat timing across the hierarchy shows what that leaves
out. On the layouts of holbaek_fec sign-off 6 and fec_module sign-off 7,
``phy_rx0_data[52]`` reaches ``u_rx_syndrome/beat_data[52]`` through the
top's port buffer (34.7 ps at SS, a ``BUFx2``) before the partition's pin,
and the top's ``rx_clk0`` port buffer, which the budget's reference and the
capturing register share, takes 53.5 ps late and 47.0 ps early. The
partition's own sign-off gives that path +15.5 ps of setup at SS; flat, it
misses by 20.9 ps. Behind the pins, 19 hold buffers delay that input by
218 ps at FF, where the path keeps 34.2 ps of hold; over the 258 PHY
receive inputs the median hold slack at FF is 18.5 ps against the flow's
margin of 8 ps, and the median setup slack at SS 67.7 ps. So the
partition's late PHY receive budget needs the top's port buffer and clock
derate, about 40 ps, on top of the 350 ps, and its hold repair a closer
fit; neither is in the layouts signed off so far (fec_module PHY inputs 1
in the run records). The top's slew ECO swaps the receive inputs' port
buffers (``BUFx2_ASAP7_75t_R``) for their LVT twins, of the same
footprint, which takes about 8 ps off that path at SS: on the layouts of
make signoff 7 flat setup misses by 16.0 ps with them, against 25.5 ps
without. The other ports
face the top's strip across the channel. A top register that faces a
partition pin sits in its module's column, at most 90 um (strip) and 10 um
(channel) below the pin and 60 um to its side. Its 160 um of M4 and M5
(20 ohm/um, 0.18 fF/um) behind a ``BUFx4`` at SS take about
26 + 1.3 kohm x 29 fF + 0.5 x 3.2 kohm x 29 fF = 110 ps. With 60 ps of
clock to output, the 5% derate and the 100 ps of skew allowed across the
hierarchy, an input needs (60 + 110) x 1.05 + 100 = 279 ps and an output
(110 + 30 setup) x 1.05 + 100 = 247 ps. Both get 300 ps at the partition's
pins (``tx_*``, ``dec_ready``, ``core_srst_n`` in; ``hdr_*``, ``dec_*``
out), counted like the block's from the mean clock arrival at the port
registers.

At the top, the registers behind the PHY ports and the partitions' scan
ports stand inside the partitions. Where the partition is a block with a
timing view, as in the top's flow, ``at_mean_arrival`` does not see them:
``rx_clk<m>`` then has no register at all, and its inputs would count from
the ideal edge at the port while the partition clocks its capture registers
about 160 ps (FF) to 240 ps (SS) later. The flow's SDC
(``flow/sdc/holbaek_fec_partition.tcl``) therefore counts these budgets
from the partition's clock pin plus the mean arrival inside the partition,
at SS for the late side and at FF for the early side. The sign-off
configuration keeps the budgets as written from ``at_mean_arrival``, which
there counts the PHY inputs from the ideal ``rx_clk<m>`` edge. The
difference between the two is the partition's own insertion delay, which
cost 115.6 ps of hold at FF (holbaek_fec sign-off 1). The PHY receive
inputs therefore count from the ``rx_clk`` edge at the pin at both levels:
the partition's flow and its sign-off, in both modes, time the early side of
its PHY inputs from the ``rx_clk`` edge at its pin, so that its hold repair
delays them by its own rx insertion. That delay is the reason for a short rx
tree. The window is narrow: the late budget of 350 ps counts from the mean
arrival (about 250 ps at SS), the early one from the pin, where the
capturing registers are clocked about 157 ps later at FF. The platform's
delay cells (``HB1xp67`` to ``HB4xp67``) would pad it in less area than
``BUFx2`` chains, but they slow more from FF to SS, and with them the
partition's hold repair stopped 35 ps short at FF within that window
(fec_module hold cells 2), so the partition repairs with ``BUFx2``.

The scan ports are timed in the ``shift`` mode only, where they have their
budgets (4 ns of the 10 ns period). In the ``func`` mode ``scan_en`` is low:
a scan input selects nothing, and nothing outside reads a scan output, which
carries its chain's last flop; the tester takes the scan outputs only while
it shifts. The paths still exist, and the SDC of that mode keeps budgets on
them: chains 0 to 15 start and end in the partitions, up to 500 um from the
scan ports at the southwest corner, so their ports keep 50 ps outside the
block (sign-off takes no budget of 0), and nearly the whole cycle goes to the
partition and the top's wire. With 400 ps outside, ``scan_out[12]`` to
``scan_out[15]`` had missed setup by 161 ps after the top's clock tree 2,
and ``scan_in[12]`` by 27 ps after tree 3. With 50 ps, ``scan_out[15]``
still missed by 54.5 ps in holbaek_fec sign-off 7: the ``rx_clk`` chain of
partition 3 reaches the partition's ``scan_out[3]`` pin 393 ps after the
``rx_clk3`` edge at its port, and the top's wire of about 500 um to the
port, with five buffers, takes 520 ps more. So
sign-off's ``func`` mode checks no setup to a scan output (one
``set_false_path -setup -to`` the ``scan_out`` ports, in that mode alone);
their hold stays checked, and scan inputs keep every check. The flow keeps
the 50 ps budgets on the scan outputs, which asks more of the layout, not
less.

Size
----

The first synthesis (fec_module synthesis 1 in the run records) gave
45,532 cells for a partition with four solvers, against the estimate of
27,000. Each further solver with its Chien and Forney unit adds about 6,200
cells (70,503 at eight), so ``NUM_SOLVERS`` is 4, the allowed value nearest
to the estimate. At RTL freeze a partition has 45,740 cells after synthesis
and the top 55,222, against 14,000. Most of the top is the flit buffers and
output FIFOs of 256-bit beats that the transmit and receive rules above
need.

The planned sizes are therefore about 46,000 cells for a partition and
55,000 for the top. The top's cell limit of 110,000 is twice its estimate.
A partition keeps its limit of 54,000, twice the first estimate, which the
planned size meets. The outline fixed at RTL freeze gives the die areas
that both levels are held to: 16,004 um2 for a partition (148.176 by
108 um) and 131,606 um2 for the top (628.128 by 209.52 um).

RTL freeze
----------

The RTL is frozen with the outline above. Later RTL changes need a reason
from a report, a review or a failing test, and the bench's coverage runs in
CI from the freeze on.

Changes since the freeze, each with the report that called for it:

- ``fec_correct`` registers its slot's correction pattern in the read
  cycle: fec_module sign-off 1 missed setup by 8.4 ps on the held slot's
  fan-out.
- The interface checkers of the bench judge only after the first reset
  (simulation only): gate-level runs from all ones fired them before the
  reset pipeline had acted.
- ``hb_reset_ctrl`` has one reset pipeline for every destination, and the
  replay memory's address in ``hb_tx_frame`` takes its upper bits from the
  registered sequence number: holbaek_fec sign-off 1 found 35 registers of
  the RTL without a partner in the netlist (``u_reset.partition_pipe[0][1]``,
  ``u_tx_frame.issue_address[6]`` and others), which synthesis had merged
  with equal registers, and 17,140 of 19,872 registers whose next state
  differed from the RTL's.
- The reset pipelines are one instance a destination again
  (``hb_reset_pipe``, nine of them), each kept apart by its own module
  instance, and each partition's last stage is placed beside its
  ``core_srst_n`` pin: holbaek_fec sign-off 5 and global route 15 found the
  one shared register driving all four partitions and the strip through a
  240 um wire, which missed setup by 12 to 14 ps at global route.
