Model checking
==============

The replay and initialization rules of the link are checked with two Murphi
models in ``model/``, which rumur turns into C verifiers. The message model
(``link_messages.m``) has two link ends that exchange whole flits over
channels that corrupt and lose them. The pipeline model
(``replay_pipeline.m``) follows the transmit side of one module at the top
cycle by cycle, with its flit buffer, frame counter and single-port replay
memory. Both implement the rules of the Holbaek-FEC specification, sections
Link header, Transmit path, Delivery rules, Replay and acknowledgement, and
Link initialization, with the decisions listed below where those sections
leave a case open.

Running the models
------------------

``make -C model model`` (``all`` is the same) copies each model into the
build folder, generates its verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it. rumur comes from the Debian package of the
same name. The target is not part of CI.

===================  ============================  =======================================
variable             default                       use
===================  ============================  =======================================
``BUILD``            ``/var/cache/holbaek/model``  generated models, verifiers and logs
``THREADS``          2                             verifier threads
``TIME_LIMIT``       900                           seconds allowed for each run
``TX_BUFFER_BEATS``  10                            flit buffer depth in the pipeline model
``RUNS``             all three runs                runs to make
===================  ============================  =======================================

Each run prints one line with its state count, run time and result. The
target fails when a run reports any error (a failed assertion or invariant,
a violated liveness property, a read of an undefined value, a state with no
successor, or a cover that is never reached), when it times out, or when its
log has no state count.

Message model
-------------

Each end holds the state that the specification gives it.

==============  ==========================================================
part            state
==============  ==========================================================
transmitter     oldest unacknowledged and next numbers, the window slots
                with the flit stored in each, replay flag and pointer,
                last req seen
receiver        expected number, waiting flag, req bit, replay timer
link state      init or active, peer seen, peer confirmed
flit buffer     at most one whole flit accepted from the adapter
==============  ==========================================================

A frame is one step, and its type follows the order of the specification:
replay, data, init, NOP. Each direction is a FIFO channel of two flits. The
flit at its head can arrive correctly, arrive uncorrectable or be lost. A
separate step stops all failures for the rest of the run, after which every
flit arrives and no end is reset. Each end can be reset once, at any step,
so a run has a reset of one end or of both ends at any offset, and never more
than two. A reset takes one step, because flits that arrive during a reset
behave as lost ones.

After its reset an end discards every flit that was already on its way to
it and every flit that the peer sends until the end's first post-reset init
reaches the peer or is lost at the peer's input. This is one round trip from
the end of the reset, which a flush of one replay timeout covers. The
replay timer can expire while the receiver waits, but only once the request
has been sent and no header carrying it is still in the channel, because the
timeout is at least one round trip.

=================  =========================================================
check              rule
=================  =========================================================
ownership          an accepted flit stays in the flit buffer or in a window
                   slot until it is acknowledged, and a flit is acknowledged
                   only after it was delivered
order and data     each flit reaches the far adapter at most once and in the
                   order of acceptance, and only from the peer session with
                   which the receiving end came up. A flit is skipped only
                   when a reset or restart has lost it
window             at most ``WINDOW`` flits are unacknowledged
progress           from every state, a state with both ends active and
                   confirmed and every flit delivered or lost is reachable
                   (rumur liveness), which also covers the runs in which the
                   channel has stopped failing
unexpected input   a new replay request whose ack is outside the window is
                   an error, because the specification gives no action
=================  =========================================================

The sizes are the smallest at which replay requests collide: two requests in
flight to one transmitter, a request during a replay, and a replay of flits
that are acknowledged while it runs.

=====================  ===========================================  ======
constant               meaning                                      value
=====================  ===========================================  ======
``WINDOW``             flits unacknowledged at most (32)            2
``SEQ_SPACE``          sequence numbers (64)                        4
``CAPACITY``           flits in flight in each direction            2
``FORWARD_FLITS``      data flits from end 0                        3
``BACK_FLITS``         data flits from end 1                        0
``MAX_RESETS``         resets in a run, one for each end at most    2
=====================  ===========================================  ======

The model is run twice. ``link_messages`` uses the table above, so data
flows one way and the other direction carries headers, requests and inits
only. ``link_messages_two_way`` sets ``FORWARD_FLITS`` and ``BACK_FLITS`` to
1, so both directions carry data and replays. The full size of three flits
each way with two resets had reached 44 million states after 800 s, with
states still queued, and was stopped.

The model leaves out the following.

* Beats, abandoned frames and the flit buffer depth. A frame that is cut
  short appears as a lost flit. These belong to the pipeline model.
* The sequence-number wrap. Three flits do not pass number 3 of the four
  numbers, so no decision of the message model is ever taken across the wrap
  from ``SEQ_SPACE - 1`` to 0. The modulo comparisons of the receiver (a
  duplicate 1 to ``WINDOW`` numbers behind, any other number out of order)
  and of the transmitter (an ack within the window) are therefore not checked
  by this model at a wrap. The pipeline model wraps the transmitter's numbers
  and its acknowledgement window, but it has no receiver. The receiver's rules
  across the wrap are covered by the testbench alone. Its replay run (seed 3)
  carries about 1,600 flits each way through each module, some 25 wraps of
  the 64 numbers, with lost, cut and uncorrectable flits throughout. A message model with five or more flits from one end would
  wrap, but the present size already takes about three minutes.
* A replay timeout shorter than the time for a request to leave the end.
* Resets of the same end twice, more than two resets, and ``rx_rst<m>_n``.
* A NOP is not queued when the same NOP is the last flit in the channel,
  because a second equal NOP acts as a later copy of the first, which is
  still sent once the first has arrived. This reduction is argued, not
  checked, although an earlier version of the model without it passed at
  one flit each way (7.6 million states).
* Counters, registers and the adapter receive side.

Pipeline model
--------------

One rule firing is one core cycle. Its inputs are the adapter's valid and
one header from the partition: none, an acknowledgement, or a new replay
request, with an ack value between the oldest unacknowledged flit and the
next flit to be stored. A repeated request acts as an acknowledgement, so
it is not a separate input. Requests can come in any cycle and in any
number.

The state is the frame counter (nine cycles, the ninth idle), the frame type
and its flit, the next, stored and oldest numbers, the partly sent flit and
its written beats, the replay pointer, the adapter port register, the flit
buffer, the registered ``adp_tx<m>_ready`` and the replay memory. Every beat
carries its flit and beat number, so the checks follow each beat from the
adapter through the buffer and memory to the output.

The ready register is set when the buffer has room for every beat that can
still arrive, which is the beats in the buffer, the one in the port
register, the one that can be accepted in this cycle and the one after it.
The port register is one of the ``TX_BUFFER_BEATS`` entries.

=====================  ================================================
check                  rule
=====================  ================================================
written once           every accepted beat is written to the memory
                       once, and is held in the buffer or in the memory
                       but never in both
buffer beats           a data frame takes the beats of its own flit from
                       the buffer, in beat order
memory reads           a read returns the beat of the flit and position
                       that the frame sends, and a read of a location
                       never written is an error
replay                 after a request, the replayed frames carry every
                       flit from the requested number up to the last
                       fully stored flit, in order and complete, before
                       any other frame. A later request restarts this
                       from its own number
one port               at most one memory operation in a cycle
buffer                 no overflow with the registered ready, no pop
                       from an empty buffer
window                 at most ``SLOTS`` flits unacknowledged
sustained stream       with the adapter valid whenever ready is high and
                       no replay request, no NOP frame starts between
                       data frames while the window is open
progress               from every state, every flit can be fully stored
                       with the buffer empty and no replay pending
=====================  ================================================

=================  ===============================  ======
constant           meaning                          value
=================  ===============================  ======
``BEATS``          beats in a flit                  8
``BUFFER_BEATS``   ``TX_BUFFER_BEATS``              10
``SLOTS``          memory slots and window (32)     4
``SEQ_SPACE``      sequence numbers (64)            8
``FLITS``          flits from the adapter           10
=================  ===============================  ======

The model leaves out the link state. The module is active with the peer
confirmed from the first cycle, so init frames, restarts and resets do not
occur. The contents of the header fields, the encoder and the PHY are not
modelled, and the fixed-latency registers between the memory port and
``phy_tx<m>_data`` are folded into the memory cycle.

Decisions
---------

The specification leaves these cases open. Both models follow the decisions
below.

======================================  ==================================================
case                                    decision
======================================  ==================================================
which end flushes after a core reset    every end, after each of its own core resets
end of the flush                        on its timer only, one replay timeout after the
                                        end of the reset, whether or not an init of the
                                        peer has been received
uncorrectable or lost flit in init      dropped, with no request
NOP or data that takes an end active    dropped whole, so its ack, nak and req are not
                                        used
peer confirmed                          by any correctable NOP or data flit received in
                                        the active state, whatever its sequence number
unacknowledged flit at a reset          lost, or delivered once if it was already on the
                                        link
new request with ack outside window     never reached in the message model, which treats
                                        it as an error
new request with an empty range         the frame in progress is still abandoned, and the
                                        next frame follows the usual order, so a partly
                                        sent flit resumes at once
acknowledgement during a replay         the replay goes on through flits that are now
                                        acknowledged, because the memory still holds them
                                        and the far end drops them as duplicates
request in the ninth cycle              abandons the frame, and the flit cut there counts
                                        as not sent
beat in the port register               counts as held by the buffer when a data frame
                                        starts
======================================  ==================================================

Results
-------

The runs below were made with ``make -C model model`` and two threads on a
shared machine, so the times vary by a few tens of seconds from run to run.

=========================  ==========  ===========  ========  ======
run                        states      rules fired  time (s)  result
=========================  ==========  ===========  ========  ======
``link_messages``          4,608,828   24,361,030   183       pass
``link_messages_two_way``  4,353,010   22,577,567   134       pass
``replay_pipeline``        198,260     2,422,397    110       pass
=========================  ==========  ===========  ========  ======

Every cover of the three runs is reached, including a stale copy of a flit
still in flight after its sender reset, a flit flushed after a reset, a new
request reaching a transmitter during a replay, a replay of an acknowledged
flit, a full window, a flit delivered after both ends were reset, a flit cut
short and resumed from the memory, a beat accepted while a replay holds the
memory port, a full buffer and a sequence wrap.

Findings
--------

The failing runs below are made from edited copies of a model, each built
and run with::

  V=/var/cache/holbaek/model/var
  rumur --threads 2 --deadlock-detection stuck --output $V/NAME.c $V/NAME.m
  cc -O2 -mcx16 -o $V/NAME $V/NAME.c -lpthread
  $V/NAME

**Flits in flight at a reset can still be delivered.** The first version of
the message model took the sentence of the section Link initialization that
"flits that were in flight are lost" as a rule, and checked that a flit
unacknowledged at its sender's reset is never delivered. It fails after 12
steps. The link comes up, end 0 accepts flit 0 and sends it, end 0 is reset,
and end 1, which has not yet seen the reset, delivers the flit. The delivery
is correct, because the flit is delivered once and in order, and end 1
restarts only when the init of end 0 arrives. The sentence is wrong and
should read: "A core reset at one end is therefore a link reset. A flit that
was not acknowledged at the reset is lost, or is delivered once if it was
already on the link, and no flit sent before a restart is delivered after
it." The model now checks that rule. The failing run::

  sed 's/ = ACCEPTED | flit_state\[peer(e)\]\[f.id\] = LOST "flit delivered twice"/ = ACCEPTED "flit delivered after it was lost"/' \
    model/link_messages.m > $V/in_flight_lost.m

  Assertion failed: /var/cache/holbaek/model/var/in_flight_lost.m:236.5-82: flit delivered after it was lost
  8528 states, 32341 rules fired in 0s.

**The flush must end on its timer.** A flush that ends only when the peer
has received a post-reset init of the end deadlocks when both ends are
reset together. Each end discards the inits of the other as flits sent
before its own init arrived, so neither flush ever ends. The run that shows
it no longer ends the flush when the first init leaves the channel, and ends
it when a post-reset init is received::

  sed -e 's/^  if channel\[e\].entry\[0\].first then$/  if false then/' \
      -e '0,/^    pop(peer(e));$/s//    pop(peer(e));\n    if !f.mark \& (f.kind = INIT | f.kind = INIT_SEEN) \& f.sess = node[peer(e)].session then\n      marking[peer(e)] := false;\n    end;/' \
    model/link_messages.m > $V/flush_until_received.m

  liveness property "link up and every flit delivered or lost" violated:
  4213612 states, 22409349 rules fired in 185s.

The sentence "An end that leaves core reset first discards every received
flit for one replay timeout" should therefore read: "After each of its core
resets, an end discards every received flit for one replay timeout, counted
from the end of the reset."

**The flush is needed.** With the flush removed, the model fails after 19
steps::

  sed 's/^    if f.mark then$/    if false then/' model/link_messages.m > $V/no_flush.m

  Assertion failed: /var/cache/holbaek/model/var/no_flush.m:234.5-71: flit of another session delivered
  24241 states, 90089 rules fired in 0s.

End 0 is reset and goes active on an init that end 1 sent before that reset.
End 1 is then reset, end 0 restarts, and end 1 goes active on an init and a
NOP left from the earlier sessions of end 0. End 1 is then paired with a
session of end 0 that no longer exists and delivers a flit of the current
one. The sequence numbers happen to line up in this trace, but the pairing
is the fault that the flush exists to prevent.

**Buffer depth.** With the ready rule above, the pipeline model passes with
``TX_BUFFER_BEATS`` of 9 (171,260 states, 92 s, every check including the
sustained stream), from
``make -C model model RUNS=replay_pipeline TX_BUFFER_BEATS=9 BUILD=/var/cache/holbaek/model/depth9``.
With 8 the same command fails because no cover is reached. With the covers
deleted from the generated copy (``sed '/^cover/,$d'``), the progress check
fails after 162 states, because the buffer never holds a whole flit and no
data frame starts. The depth of 10 therefore has one beat of margin.

**Ready in a sustained stream.** The section Transmit path says that one
flit per nine cycles is sustained "with ready held high". The rate holds,
but ``adp_tx<m>_ready`` falls in some cycles of a sustained stream (the
cover ``ready low in a sustained stream`` is reached), because a frame takes
eight beats in nine cycles. The sentence should say that the rate is
sustained while the adapter keeps valid high, with ready low in some cycles.

**Transmit pipeline.** No counterexample was found in the rules of the
section Transmit path. Beats that the registered ready lets in while a
replay holds the memory port wait in the flit buffer and are written when
their flit is sent, so no write-back buffer is needed. A flit cut short in
any cycle, including the ninth, resumes with its first beats read from the
memory and the rest taken from the buffer, and no beat is written twice or
read stale.

Bench tests
-----------

Each case above is a bench test.

==================================  ============================================
case                                test
==================================  ============================================
flit in flight at a reset           reset one end's core in the cycles after it
                                    sends a data flit and before the
                                    acknowledgement returns. The far adapter
                                    gets the flit once or not at all, and
                                    nothing from before the reset after the
                                    link is up again
both ends reset together            reset both cores in the same cycle and at
                                    offsets up to one round trip. Both links
                                    come up and carry data
first init lost                     corrupt the first init after a reset. The
                                    link still comes up and no flit from
                                    before the reset is delivered
request in every frame cycle        NAK with a new req in each of the nine
                                    cycles of a new data frame, a resumed data
                                    frame and a replay frame, with the adapter
                                    sending every cycle. Every flit reaches the
                                    far end once and in order
request with an empty range         NAK whose ack is the flit being sent for
                                    the first time, which resumes at once
acknowledgement during a replay     acknowledge past the replay pointer while a
                                    replay runs. The replay completes and the
                                    far end drops the duplicates
sustained stream                    adapter valid in every cycle with no
                                    errors gives one flit every nine cycles
==================================  ============================================
