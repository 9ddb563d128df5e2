Holbaek-FEC interface
=====================

This is what is seen at the ports and registers of ``holbaek_fec`` and of
its partition ``fec_module``. Port directions are those of the block. All
resets are active low. Vector ports are little-endian.

Top-level ports
---------------

``<m>`` is the module number, 0 to 3.

==========================  ===  =====  ==============  =========================================
port                        dir  width  clock           function
==========================  ===  =====  ==============  =========================================
``core_clk``                in   1      -               core clock, 1.0 GHz
``core_rst_n``              in   1      async           core reset
``rx_clk<m>``               in   1      -               module m's PHY receive clock, 1.0 GHz
``rx_rst<m>_n``             in   1      async           module m's receive reset
``apb_clk``                 in   1      -               APB clock, 100 MHz
``apb_rst_n``               in   1      async           APB reset
``phy_rx<m>_data``          in   256    ``rx_clk<m>``   received coded beat
``phy_rx<m>_valid``         in   1      ``rx_clk<m>``   beat valid
``phy_rx<m>_start``         in   1      ``rx_clk<m>``   first beat of a coded flit
``phy_tx<m>_data``          out  256    ``core_clk``    transmitted coded beat
``phy_tx<m>_valid``         out  1      ``core_clk``    beat valid
``phy_tx<m>_start``         out  1      ``core_clk``    first beat of a coded flit
``adp_tx<m>_data``          in   256    ``core_clk``    flit beat from the adapter
``adp_tx<m>_valid``         in   1      ``core_clk``    beat valid
``adp_tx<m>_ready``         out  1      ``core_clk``    beat accepted when valid and ready
``adp_rx<m>_data``          out  256    ``core_clk``    delivered flit beat
``adp_rx<m>_valid``         out  1      ``core_clk``    beat valid
``adp_rx<m>_ready``         in   1      ``core_clk``    beat taken when valid and ready
``apb_psel``                in   1      ``apb_clk``     APB3 select
``apb_penable``             in   1      ``apb_clk``     APB3 enable
``apb_pwrite``              in   1      ``apb_clk``     APB3 write
``apb_paddr``               in   12     ``apb_clk``     byte address
``apb_pwdata``              in   32     ``apb_clk``     write data
``apb_prdata``              out  32     ``apb_clk``     read data
``apb_pready``              out  1      ``apb_clk``     transfer complete
``apb_pslverr``             out  1      ``apb_clk``     transfer error
``scan_en``                 in   1      -               scan shift enable
``scan_mode``               in   1      -               scan mode (reset bypass, macros held)
``scan_in``                 in   20     chain's clock   scan chain inputs
``scan_out``                out  20     chain's clock   scan chain outputs
==========================  ===  =====  ==============  =========================================

The adapter ports are valid/ready streams. A flit is eight beats, and the
first beat accepted after reset, after a link restart's flit boundary, or
after eight beats of the previous flit, is beat 0 of the next flit. The
adapter may lower valid within a flit. Bytes 0 and 1 of beat 0 are the link
header's place. They are ignored on ``adp_tx<m>_data`` and are zero on
``adp_rx<m>_data``. ``adp_rx<m>_valid`` does not depend on
``adp_rx<m>_ready``, and data and valid hold while valid is high and ready
is low.

``adp_tx<m>_ready`` is registered and does not depend on
``adp_tx<m>_valid``. It stays low until the link is active and the peer has
confirmed it (``STATUS``), and it is low in the cycle after a link restart
and while the flit buffer has no room for the beats that can still arrive
behind it. A link restart drops the beats that the buffer holds, and the
beats accepted after the restart are dropped up to the next flit boundary.

The PHY ports have no backpressure. ``phy_tx<m>_valid`` is high in every
cycle after the end of core reset, and ``phy_tx<m>_start`` marks beat 0 of
every frame. A frame has nine beats, unless a new replay request or a link
restart cuts it short.

On ``phy_rx<m>_*`` a beat counts only in a cycle in which
``phy_rx<m>_valid`` is high, and ``phy_rx<m>_start`` is ignored in a cycle
in which valid is low. Valid beats after the ninth beat of a flit and
before the next start are ignored. A flit is taken or dropped whole. It is
dropped when it finds no free slot of the decode buffer at its first beat,
when the previous flit's syndromes are still being handed over at its ninth
beat, and when the receive side of its partition is not running at any of
its beats (see Resets). A dropped flit leaves no trace at the registers.
Its loss is seen only as a sequence gap, which the receiver answers with a
replay request.

A core reset reaches every module and partition in the same cycle.
``phy_tx<m>_valid`` and ``adp_tx<m>_ready`` are low from the third rising
edge of ``core_clk`` after ``core_rst_n`` falls. After ``core_rst_n`` rises,
``phy_tx<m>_valid`` is high from the tenth rising edge on, or from the eighth
in scan mode, where the reset synchronizer is bypassed.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers, because
the PHY's and the adapter's clock trees are matched to this block's. Every
port is registered inside the block (scan and reset ports aside), except
``adp_rx<m>_ready``. It drives the enable of the output register and the
FIFO's read pointer directly, because a registered ready would let the
output stage advance only every other cycle. Its 500 ps budget leaves about
six gate levels inside the block.

===============  =============  =======================================
interface        budget         drive and load
===============  =============  =======================================
PHY              350 ps in/out  driven by ``BUFx4_ASAP7_75t_R``, 5 fF
adapter          500 ps in/out  driven by ``BUFx4_ASAP7_75t_R``, 10 fF
APB              4 ns in/out    driven by ``BUFx4_ASAP7_75t_R``, 10 fF
scan, resets     shift mode     driven by ``BUFx4_ASAP7_75t_R``, 10 fF
===============  =============  =======================================

Partition ports
---------------

``fec_module`` has a parameter ``NUM_SOLVERS`` (4 to 8), which the top does
not override.

=================  ===  =====  ============  ==============================================
port               dir  width  clock         function
=================  ===  =====  ============  ==============================================
``core_clk``       in   1      -             core clock
``core_srst_n``    in   1      ``core_clk``  synchronous core reset from the top's pipeline
``rx_clk``         in   1      -             PHY receive clock
``rx_rst_n``       in   1      async         receive reset, synchronized inside
``phy_rx_data``    in   256    ``rx_clk``    as at the top
``phy_rx_valid``   in   1      ``rx_clk``    as at the top
``phy_rx_start``   in   1      ``rx_clk``    as at the top
``phy_tx_data``    out  256    ``core_clk``  as at the top
``phy_tx_valid``   out  1      ``core_clk``  as at the top
``phy_tx_start``   out  1      ``core_clk``  as at the top
``tx_data``        in   256    ``core_clk``  data beat of the flit to encode
``tx_valid``       in   1      ``core_clk``  beat valid
``tx_start``       in   1      ``core_clk``  beat 0 of a flit
``hdr_data``       out  16     ``core_clk``  corrected link header
``hdr_valid``      out  1      ``core_clk``  one cycle for each captured flit
``hdr_status``     out  6      ``core_clk``  flit status (below)
``dec_data``       out  256    ``core_clk``  corrected data beat
``dec_valid``      out  1      ``core_clk``  beat valid
``dec_start``      out  1      ``core_clk``  beat 0 of a flit
``dec_status``     out  6      ``core_clk``  flit status, with ``dec_start``
``dec_ready``      in   1      ``core_clk``  registered ready from the top
``scan_en``        in   1      -             scan shift enable
``scan_mode``      in   1      -             scan mode
``scan_in``        in   4      chain clock   chains 0-2 ``core_clk``, 3 ``rx_clk``
``scan_out``       out  4      chain clock   as ``scan_in``
=================  ===  =====  ============  ==============================================

The flit status is ``{uncorrectable, corrected_symbols[4:0]}``, where
``corrected_symbols`` counts the symbols changed over all eight codewords,
parity symbols included (0 to 16), and is zero for an uncorrectable flit.
The codewords of an uncorrectable flit that can be corrected are still
corrected on ``dec_*``, and the bytes of the others pass unchanged.

The top sends a flit to the partition as eight ``tx_valid`` beats, the first
with ``tx_start``, followed by at least one idle cycle, in which the
partition sends the parity beat. Idle cycles between the beats are allowed.
A ``tx_start`` before the parity beat, in the parity cycle too, abandons the
flit in progress, and no parity is sent for it. The partition's ``phy_tx_*``
follows ``tx_*`` by three cycles (input register, encoder register, output
register), and the parity beat follows the eighth data beat.

``hdr_valid`` is high for one cycle for each flit that the core side
captured, in the order of arrival, and the same flits later appear on
``dec_*`` in the same order, each as eight beats. A flit's ``dec_start``
comes at least two cycles after its ``hdr_valid``. ``dec_*`` advances in a
cycle in which ``dec_valid`` is high only if ``dec_ready``, as registered by
the partition in the previous cycle, was high, so the top must keep room for
two beats behind a low ``dec_ready``.

Resets
------

Every reset is asynchronous at its port and active low. Only the reset
synchronizers use flops with an asynchronous reset, and the rest of the
logic is reset synchronously, so every clock must run while its reset is
asserted. The minimum lengths and the internal effects are given in the
specification, section Clocks, resets and crossings.

Each reset passes a two-stage synchronizer and then a two-stage pipeline
in its own clock, so its fall and its rise reach the logic only at a clock
edge. The registers take their reset values at the third rising edge of
their clock after the fall of the reset and leave them at the fifth rising
edge after its rise. In the ``shift`` mode ``scan_mode`` bypasses every
synchronizer, so each reset passes its pipeline alone.

=================  ===================================================  ===========================================
reset              ports while the logic is in reset                    after the reset
=================  ===================================================  ===========================================
``core_rst_n``     ``adp_tx<m>_ready``, ``adp_rx<m>_valid``,            every module is in the init link state; a
                   ``phy_tx<m>_valid`` and ``phy_tx<m>_start`` low;     received flit whose ``hdr_valid`` comes at
                   every PHY receive beat dropped; an APB access        the 5th to the 260th ``core_clk`` rising
                   completes with ``apb_pslverr`` and reads zero;       edge after the rise of ``core_rst_n`` is
                   the registers take their reset values                discarded (256 cycles, the reset value of
                                                                        ``replay_timeout``); the first APB
                                                                        accesses complete with ``apb_pslverr``
                                                                        (see Registers)
``rx_rst<m>_n``    module m's PHY receive beats dropped; no other       module m's receive side runs once the core
                   port changes                                         side has cleared its copies of the crossing
                                                                        state; the link state and the registers
                                                                        are kept
``apb_rst_n``      an APB access completes with ``apb_pslverr`` and     a transfer whose setup phase falls in the
                   reads zero; the core side and every other port       cycle in which ``apb_rst_n`` rises or in
                   run on                                               the next three completes with
                                                                        ``apb_pslverr``
=================  ===================================================  ===========================================

The receive side of partition m runs only while its registers are out of
reset (see the edges above), the core side is out of reset, and the core
side has seen the receive side's reset state. A flit whose beats arrive
while it does not run is dropped. A flit that the core side had captured before an
``rx_rst<m>_n`` is still delivered.

Registers
---------

The registers live in ``core_clk``. An APB access is carried into
``core_clk`` by a request toggle, performed there, and answered by an
acknowledge toggle, so ``apb_pready`` is low for several ``apb_clk`` cycles.
An access to an address that is not listed completes with ``apb_pslverr``,
reads zero and has no effect. The APB side sees a core reset at the second
rising edge of ``apb_clk`` after the core logic's reset, which falls at the
second rising edge of ``core_clk`` after the fall of ``core_rst_n``. From
then until the core side leaves reset, an access completes at once with
``apb_pslverr``, reads zero and has no effect. An access whose setup phase
falls earlier completes either normally or with ``apb_pslverr``. The core
side may have performed it even when it completes with ``apb_pslverr``; a
write is then cleared by the reset with the other registers. The APB side
holds the crossing until it has seen the core side leave reset, so a transfer
whose setup phase falls in the ``apb_clk`` cycle in which ``core_rst_n``
rises, or in the next, also completes with ``apb_pslverr``. A transfer whose
setup phase falls in the cycle after those can complete either way,
depending on the phase of the clocks, and later transfers are performed.
Every transfer has at least one wait state, because the APB inputs and
outputs are registered.

=======================  =======  ======  ============  ==================================================
register                 address  access  reset         function
=======================  =======  ======  ============  ==================================================
``ID``                   0x000    RO      0x48464543    block identifier
``CONTROL``              0x004    RW      0x00000100    [11:0] ``replay_timeout`` in core cycles, at
                                                        least one link round trip
``STATUS``               0x008    RO      0             for module m: bit 4m active, 4m+1 peer
                                                        confirmed, 4m+2 replay in progress, 4m+3
                                                        waiting for a replay
``CORRECTED<m>``         0x010    RO/W1C  0             corrected symbols of module m
                         +0x10m
``UNCORRECTABLE<m>``     0x014    RO/W1C  0             uncorrectable flits received by module m
                         +0x10m
``REPLAY_REQUESTS<m>``   0x018    RO/W1C  0             new replay requests made by module m's receiver,
                         +0x10m                         the timer's included
``REPLAYS<m>``           0x01C    RO/W1C  0             replays started by module m's transmitter, one
                         +0x10m                         for every request whose range is not empty
=======================  =======  ======  ============  ==================================================

Addresses are byte addresses of 32-bit words. An access with
``apb_paddr[1:0]`` other than zero completes with ``apb_pslverr``, and so
does an access to 0x00C or to any address from 0x050 on. Only
``apb_pwdata[11:0]`` is used. Bits that the table does not name read zero.

=========  ==================  ======================================================
STATUS     field               set while
bit
=========  ==================  ======================================================
4m         active              module m's link state is active
4m+1       peer confirmed      module m has received a correctable NOP or data flit
                               in the active state, so it takes adapter data; cleared
                               by a core reset and by a link restart
4m+2       replay in progress  module m's transmitter is sending a replay
4m+3       waiting             module m's receiver waits for a replay, and its headers
                               carry nak = 1
=========  ==================  ======================================================

An access is performed in one ``core_clk`` cycle, after the request toggle
has crossed, and ``apb_pready`` rises only after its acknowledgement has
crossed back, so a write has taken effect when its transfer completes. A
read returns the value that the register holds in that cycle, before any
increment of the same cycle. Only one access is in flight at a time,
because the APB side takes no new setup phase until the previous transfer
has completed.

The counters are 32 bits wide and saturate, and they count in the active
link state only. ``CORRECTED`` and ``UNCORRECTABLE`` count from every flit
seen on ``hdr_*``, init flits included, whether it is delivered or not. A
write of any value to a counter clears it. If the counter is incremented in
the cycle of the write, it takes the value of that increment alone, so no
event is lost. A write to ``ID`` or ``STATUS`` completes without an error
and has no effect. A counter that has reached 0xFFFFFFFF stays there until
it is cleared or reset. A write of ``replay_timeout`` takes effect for the
next timer start, and a timer that starts in the cycle of the write still
takes the old value. The timer repeats a replay request every
``replay_timeout`` core cycles while the expected flit does not arrive, and
a value of 0 acts as 1. The flush after a core reset always lasts the reset
value, because ``CONTROL`` is reset with the rest of the block.