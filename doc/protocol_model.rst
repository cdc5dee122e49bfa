.. ===========================================================================
.. protocol_model.rst: model checks of credits, order and grant pipeline
.. ===========================================================================

=======================================
LMX credit and pipeline protocol models
=======================================

1. Models
=========

The credit flow control between LMX and the deserializer's receive buffer,
the order of each stream's link words, and the grant pipeline that reads
and updates that state are checked by two Murphi models. Both use two
streams, the smallest number at which grants, queue reads and returns of
different streams meet. Rumur generates a C verifier from each model, which
is compiled with ``gcc -O2 -mcx16`` and run on two threads.
``model/run_models.sh`` runs every configuration and every deliberate fault
of section 5, writes the verifiers, logs and traces to ``build/model/`` and
fails when a model cannot run, finds an error, or misses a fault.

1.1 Credit model
----------------

``model/murphi/credit.m`` models the messages. Each rule is one event, and
events interleave in any order. Each stream owns two words of the receive
buffer, and software writes that size to ``CREDIT_LIMIT``. A word carries
its stream and its 2-bit sequence number, and two check bits that the
hardware does not have: the first word after a reset, and a word sent
before the last reset. The events are listed in the table below.

.. table:: Events of the credit model

   ================================  ===============================================================
   event                             effect
   ================================  ===============================================================
   grant                             enabled stream with credit: count less 1, word into the output
                                     buffer with the next sequence number
   send                              oldest word of the output buffer onto the link (``phy_ready``)
   arrive                            oldest link word into its stream's part of the receive buffer
   drain                             the receive buffer releases a word, a return starts
   return                            ``crd_inc``: count plus 1, or at the limit the count stays and
                                     ``CREDIT_ERROR`` is set
   grant and return in one cycle     count unchanged, word into the output buffer
   disable, enable                   ``STREAM_ENABLE`` bit, count unchanged
   write limit                       ``CREDIT_LIMIT`` from 0 to the buffer size, only while disabled
   reload                            count loaded with the limit, only when the reload rule allows;
                                     with the reload check, a reload of an enabled stream changes
                                     nothing
   reload of an enabled stream       only with ``RELOAD_ENABLED`` 1: software reloads an enabled
                                     stream at any time, with no regard to the reload rule; the
                                     count is loaded, or with the reload check nothing changes
   reload and grant in one cycle     count becomes the limit less 1, word into the output buffer;
                                     not with the reload check, which reloads only a disabled
                                     stream
   reset of LMX alone                every LMX register as after reset, output buffer emptied; the
                                     link, the receive buffer and returns in flight keep their words
   ================================  ===============================================================

A word that a state does not expect is an error: a word whose sequence
number is not the next one, a word for a full part of the receive buffer,
and a return at the limit of a word sent since the last reset.

Two switches model release 1.2's function change (LMX interface
specification, section 3.5). ``RELOAD_CHECK`` 1 is the reload check of the
fixed levels: a reload of an enabled stream answers SLVERR and leaves the
count as it was. ``RELOAD_ENABLED`` 1 adds software that reloads an enabled
stream at any time, whatever is on its way; for a disabled stream software
still keeps the reload rule. With both at 0 the model is release 1.1's, and
its run ``credit`` explores the same 608,372 states as before the switches
were added.

1.2 Pipeline model
------------------

``model/murphi/pipeline.m`` models the grant loop, the refill loop and the
head stage cycle by cycle. One rule is one ``clk`` cycle. Its parameters
are the inputs of the cycle: the grant (either stream, if eligible, or
none), a queue write and a ``crd_inc`` bit per stream, and ``phy_ready``.
Every value that decides the cycle is read from the registers at its start,
and every register is written at its end. The state is listed in the table
below.

.. table:: State of the pipeline model

   ===================  ===================================================================
   register             content
   ===================  ===================================================================
   credit count         per stream, limit 1
   queue                per stream, holds an entry or not
   read outstanding     per stream, a read acked in the cycle before (``rd_valid``) and its
                        entry
   waited read          per stream, a port B read that lost in the cycle before
   turn                 port B pointer for fills in turn
   prefetch slots       ``PREFETCH_DEPTH`` slots per stream, head pointer and count held
   registered grant     stream, slot index and entry of the cycle before's grant
   output buffer        four words, ``link_valid`` while it holds one
   ===================  ===================================================================

The combinational paths within a cycle are the ones that the LMX
architecture plan, sections 3 and 4, states:

* Eligibility reads the credit count, the head valid bit (count held above
  0) and room (words held plus the registered grant below four), all from
  registers. ``STREAM_ENABLE`` is left out.
* The read request is ``held + outstanding - grant < PREFETCH_DEPTH``, so a
  grant raises the refill read in its own cycle.
* On a single-port queue an acked read always goes. On port B one read goes
  per cycle, in the order of the LMX interface specification, section 5.5.
* A read acked in cycle t puts its entry on the SRAM output in t+1, where
  it is written behind the held entries at the end of t+1, so it can be
  granted in t+2.
* In the cycle after a grant the head stage reads the slot named by the
  registered slot index and writes the output buffer at the end of that
  cycle. The slot is freed at the grant and keeps its word through that
  read. It can be rewritten at the end of that cycle at the earliest.
* One word leaves the output buffer at the end of a cycle with
  ``phy_ready`` high.

The scheduler is free to grant any eligible stream or none, which covers
the deficit round-robin and the token bucket. A credit limit of 1 gives
every sequence of zero and non-zero counts that a larger limit gives, so it
loses nothing for this model. Each configuration is run at
``PREFETCH_DEPTH`` 1 and 2, with three queue arrangements: each stream on
its own single-port queue, ``aud0`` with ``ctl`` on port B, and ``aud0``
with ``aud1`` on port B.

2. Properties
=============

Each property below is an assertion in a rule, an invariant on every
reachable state, or a liveness property, which Rumur checks as a state
satisfying it being reachable from every reachable state. Rumur's own
deadlock check (a state with no move but to itself) is also on.

.. table:: Properties

   ========  ============================================================  ==========
   model     property                                                      kind
   ========  ============================================================  ==========
   credit    a word never arrives at a full part of the receive buffer     assertion
   credit    words of a stream arrive with consecutive sequence numbers,   assertion
             from 0 after a reset of LMX
   credit    a return never meets a count at its limit, except for a word  assertion
             sent before a reset of LMX
   credit    a loaded count plus the words and returns of its stream on    invariant
             their way is never below the limit (no credit is lost)
   credit    the count never exceeds the limit                             invariant
   credit    every stream can always get back full credit                  liveness
   pipeline  no grant at zero credit                                       assertion
   pipeline  no grant of an entry that has not landed in its slot          assertion
   pipeline  a granted stream always requests its refill in the grant's    assertion
             cycle
   pipeline  a port B read that lost is requested again in the next cycle  assertion
   pipeline  no landing entry finds its prefetch buffer full, and held     assertion,
             entries plus reads outstanding never exceed the depth         invariant
   pipeline  the head stage reads the entry that was granted               assertion
   pipeline  the output buffer never overflows, and words held plus the    assertion,
             grant in flight never exceed four                             invariant
   pipeline  every word leaves in order, none lost and none twice          assertion
   pipeline  each stream can always reach the head of the output buffer    liveness
   ========  ============================================================  ==========

In the pipeline model each entry is numbered by its place in its stream,
counted from the next entry that the link must carry, so the order check
is that the word leaving the output buffer has number 0.

3. Results
==========

Every configuration was run with Rumur 2025.02.02 from the Debian package.
The results are listed in the table below. The times are wall-clock times
on two threads of the build machine, fault runs on one, and vary with its
load.

.. table:: Model runs

   ===================================  ==========================  =========  =======
   run                                  result                      states     time, s
   ===================================  ==========================  =========  =======
   ``credit``                           no error                      608,372       10
   ``pipeline_depth1_own_queues``       no error                        7,344        4
   ``pipeline_depth1_ctl_audio``        no error                        6,856        4
   ``pipeline_depth1_audio_pair``       no error                       12,240        6
   ``pipeline_depth2_own_queues``       no error                       88,000       25
   ``pipeline_depth2_ctl_audio``        no error                       83,616       29
   ``pipeline_depth2_audio_pair``       no error                      155,904       49
   ``credit_enable_loads``              counterexample, section 5         851        2
   ``credit_enable_loads_overflow``     counterexample, section 5       6,971        1
   ``credit_reload_in_flight``          counterexample, section 5       5,226        2
   ``credit_lost_return``               counterexample, section 5         240        2
   ``credit_reload_check``              no error                      608,372        9
   ``credit_reload_enabled``            counterexample, section 5       6,092        2
   ``credit_reload_check_in_flight``    counterexample, section 5       8,968        1
   ``pipeline_room_fault``              counterexample, section 5      33,792        4
   ``pipeline_read_fault``              counterexample, section 5       1,664        2
   ``pipeline_head_fault``              counterexample, section 5       1,040        2
   ``pipeline_bypass_fault``            counterexample, section 5          80        1
   ===================================  ==========================  =========  =======

The cover point in the credit model, a return at the limit of a word sent
before a reset, was hit 59,680 times: section 4.1 gives the consequence.

The three ``credit_reload_*`` runs model the reload check of release 1.2.
They and the ``credit`` run beside them were run at commit 2a8e23b of
branch ``func`` with ``model/run_models.sh``, in which every one of the 18
runs above ended as expected. ``credit_reload_check`` reaches the same
608,372 states as ``credit``: a refused reload changes no state, so the
software that reloads enabled streams at any time adds no state to the
ones that the reload rule reaches.

4. Decisions for the specification
==================================

Each rule below had to be decided to write the models. The ones marked
*new* are not yet stated in the LMX interface specification.

4.1 Credits
-----------

* *New.* ``CREDIT_RELOAD`` is safe only while no word of the stream is
  between its grant and the receive buffer's drain: besides an empty part
  of the receive buffer and no return in flight, no word of the stream may
  wait in the output buffer, in the PHY or on the link. The rule of the LMX
  interface specification, section 3.5, misses the words on their way and
  overflows the receive buffer (section 5, ``credit_reload_in_flight``).
  A sequence that meets the rule: after a reset of LMX, before the stream
  is enabled, once the link and the receive buffer have drained and every
  return has arrived. Or, with the stream disabled, once ``phy_ready`` has
  taken every granted word and the receive buffer has drained and returned
  them.
* Enabling or disabling leaves the count unchanged, as the specification
  states. Loading it at enable overflows the receive buffer
  (``credit_enable_loads_overflow``) and first sends a return at the limit
  (``credit_enable_loads``).
* *New.* A reset of LMX alone clears the counts and the limits while words
  and returns of the streams are still on the link and in the receive
  buffer. Their returns then arrive at a count and limit of 0, are lost, and
  set ``CREDIT_ERROR``. The specification should say so, and give the
  restart order: clear ``CREDIT_ERROR`` once the receive buffer has
  drained, write ``CREDIT_LIMIT_N``, issue ``CREDIT_RELOAD``, then enable.
  A limit written before those returns arrive lets them count, which is
  also safe.
* *New.* After a reset of LMX alone every stream's sequence restarts at 0
  and the link word carries no mark of it. The model tells its receiver of
  the restart directly. The specification should state how the
  deserializer learns of it (reset together with LMX, or told by software)
  so that the break in sequence is not taken as lost words.
* In normal operation a return never meets a count at its limit, so
  ``CREDIT_ERROR`` marks a fault of the far end or the reset case above.
* A grant and a return of one stream in one cycle leave the count
  unchanged, and a reload with a grant gives the limit less 1, as the
  specification states. A reload and a return in one cycle cannot occur
  once software keeps the reload rule, because no return is then in flight.
* *New.* Writing ``CREDIT_LIMIT_N`` leaves the count unchanged. The models
  write the limit only while the count is 0, so a count above a new, lower
  limit is not covered.
* Release 1.2. With the reload check (``RELOAD_CHECK`` 1), software that
  reloads an enabled stream at any time (``RELOAD_ENABLED`` 1) never
  overflows the receive buffer, no credit is lost and every stream can
  still get back full credit (``credit_reload_check``). The same software
  on release 1.1's function overflows it (``credit_reload_enabled``). The
  check does not cover a disabled stream: a reload after the disable while
  a word granted before it is still on its way overflows the receive buffer
  on the fixed levels too (``credit_reload_check_in_flight``), so the
  drain rule of the LMX interface specification, section 3.5, stays with
  software for disabled streams.

4.2 Grant pipeline
------------------

* *New.* A read counts as outstanding from its ack through the cycle in
  which its entry is written into the prefetch buffer (the ``rd_valid``
  cycle). "Until ``rd_valid``" read as ending before that cycle lets a
  third read start at depth 2 and overflows the buffer
  (``pipeline_read_fault``).
* *New.* A landing entry is written into the slot behind the held entries,
  found from the head pointer and the count held at the start of the
  cycle. That slot is never the one granted in the same cycle, so the
  granted word survives for the head stage.
* The head stage selects the slot by the registered slot index, never by
  the present head pointer, which has already moved on
  (``pipeline_head_fault``).
* The head valid bit comes from the prefetch registers alone, with no
  bypass of the entry landing in the same cycle. An entry can be granted at
  the second edge after its read (``pipeline_bypass_fault``).
* Room counts the words held plus the registered grant. With room so
  counted, the head stage never writes a full output buffer, so the buffer
  need not take a write while full in a cycle in which a word leaves.
  Counting the words held
  alone overflows it (``pipeline_room_fault``).
* A granted stream always raises its refill read in the grant's cycle. On
  port B the refill can still lose to a waited read or a ``ctl`` fill, and
  the entry then lands a cycle or more later. The lone-stream rate of
  ``PREFETCH_DEPTH``/2 grants per cycle holds on port B only while no other
  stream competes for the port.
* A read that lost on port B is always requested again in the next cycle,
  so "a read that lost in the cycle before" is well defined with two
  streams. *New.* With three streams on port B (``aud0``, ``aud1`` and
  ``ctl``), two reads can lose in one cycle, and the specification must
  give their order in the next cycle. The models do not cover that case.
* *New.* The port B pointer for fills in turn moves past the stream that it
  served and stays where it is when a waited read, a ``ctl`` fill or a
  granted refill takes the port.

5. Counterexamples and directed tests
=====================================

Each counterexample is a trace in ``build/model/NAME.log``. The two
counterexamples of the credit rules are listed step by step below, and
every counterexample, with the directed test that it calls for, is listed
in the last table.

The earlier rule, in which enabling loads the count with the limit, gives
the trace in the following table (``credit_enable_loads_overflow``, stream
0, other stream idle).

.. table:: Overflow when enabling loads the count

   =====  ==========================================  ======  ===========  ====
   step   event                                       count   on its way   held
   =====  ==========================================  ======  ===========  ====
   1      ``CREDIT_LIMIT_0`` written with 2           0       0            0
   2      enable, count loaded                        2       0            0
   3-4    two grants                                  0       2            0
   5      disable                                     0       2            0
   6      enable, count loaded again                  2       2            0
   7      grant                                       1       3            0
   8-10   three words sent on the link                1       3            0
   11-13  three words arrive; the third overflows     1       0            2
   =====  ==========================================  ======  ===========  ====

The reload rule as the specification states it gives the trace in the
following table (``credit_reload_in_flight``). The reload at step 5 is
allowed because the receive buffer is empty and no return is in flight,
while ``phy_ready`` is low and a word waits in the output buffer.

.. table:: Overflow when a reload misses a word on its way

   =====  ==========================================  ======  ===========  ====
   step   event                                       count   on its way   held
   =====  ==========================================  ======  ===========  ====
   1      ``CREDIT_LIMIT_0`` written with 2           0       0            0
   2      enable, count unchanged                     0       0            0
   3      ``CREDIT_RELOAD``                           2       0            0
   4      grant, word waits in the output buffer      1       1            0
   5      ``CREDIT_RELOAD`` with a grant, same cycle  1       2            0
   6      grant                                       0       3            0
   7-9    three words sent on the link                0       3            0
   10-12  three words arrive; the third overflows     0       0            2
   =====  ==========================================  ======  ===========  ====

Release 1.2's reload check gives the two traces in the following tables.
``credit_reload_enabled`` has no check: the reload at step 6 loads an
enabled stream that has two words in the output buffer.

.. table:: Overflow when an enabled stream is reloaded without the check

   =====  ==========================================  ======  ===========  ====
   step   event                                       count   on its way   held
   =====  ==========================================  ======  ===========  ====
   1      ``CREDIT_LIMIT_0`` written with 2           0       0            0
   2      enable, count unchanged                     0       0            0
   3      ``CREDIT_RELOAD``                           2       0            0
   4-5    two grants; both words wait to be sent      0       2            0
   6      ``CREDIT_RELOAD`` of the enabled stream     2       2            0
   7      grant                                       1       3            0
   8-10   three words sent on the link                1       3            0
   11-13  three words arrive; the third overflows     1       0            2
   =====  ==========================================  ======  ===========  ====

``credit_reload_check_in_flight`` has the check, and software that leaves
out the drain rule for a disabled stream: the disable at step 6 and the
reload at step 7 come while two words wait in the output buffer.

.. table:: Overflow when a disabled stream is reloaded with words on their way

   =====  ==========================================  ======  ===========  ====
   step   event                                       count   on its way   held
   =====  ==========================================  ======  ===========  ====
   1      ``CREDIT_LIMIT_0`` written with 2           0       0            0
   2      ``CREDIT_RELOAD`` of the disabled stream    2       0            0
   3      enable, count unchanged                     2       0            0
   4-5    two grants; both words wait to be sent      0       2            0
   6      disable                                     0       2            0
   7      ``CREDIT_RELOAD``, taken: stream disabled   2       2            0
   8      enable, then grant                          1       3            0
   9-11   three words sent on the link                1       3            0
   12-14  three words arrive; the third overflows     1       0            2
   =====  ==========================================  ======  ===========  ====

The faults switched in on purpose show that each group of properties
catches an error. They and the directed tests that the counterexamples
call for are listed in the table below.

.. table:: Counterexamples and directed tests

   ==================================  ==========================================  ===========================================
   run                                 counterexample                              directed test
   ==================================  ==========================================  ===========================================
   ``credit_enable_loads``             ``ENABLE_LOADS`` 1: enable loads the limit  Send a stream's full credit, hold the far
                                       with a word on its way, and a return then   end's drain, disable and enable again: no
                                       meets the limit (with ``RETURN_CHECK`` 0,   grant until returns come, the count equals
                                       ``credit_enable_loads_overflow``, three     the returns, ``CREDIT_ERROR`` stays 0.
                                       words reach a two-word part)
   ``credit_reload_in_flight``         ``RELOAD_RULE`` 0: reload with a word in    Hold ``phy_ready`` low after a grant,
                                       the output buffer, and three words reach    disable, raise ``phy_ready`` until the
                                       a two-word part                             output buffer is empty, drain the far end,
                                                                                   reload: the count equals the limit, and
                                                                                   the far-end model never holds more.
   ``credit`` (cover point)            returns of words sent before a reset of     Reset LMX mid-traffic with words held at
                                       LMX meet a limit of 0                       the far end: the count stays 0,
                                                                                   ``CREDIT_ERROR`` is set, and after the
                                                                                   restart order of section 4.1 traffic
                                                                                   resumes at sequence 0 with no overflow.
   ``credit_lost_return``              deliberate ``FAULT`` 1: a return in the     Grant and ``crd_inc`` of one stream in one
                                       cycle of a grant of its stream is           cycle at a count of 1 and at the limit:
                                       dropped, and credit is lost                 count unchanged, no ``CREDIT_ERROR``.
   ``credit_reload_enabled``           ``RELOAD_ENABLED`` 1 without the check: a   Fixed function (``+test=reload``): a reload
                                       reload of an enabled stream with two words  of an enabled stream in mid-traffic answers
                                       on their way, and three words reach a       SLVERR, the count is unchanged and the
                                       two-word part                               stream sends exactly its limit.
   ``credit_reload_check_in_flight``   ``RELOAD_CHECK`` 1, ``RELOAD_RULE`` 0: a    Both functions (``+test=reload``): the
                                       disable and a reload at once while words    restart order, disable, wait for the
                                       of the stream wait in the output buffer     stream to drain, reload, enable, loads the
                                                                                   count with the limit and sends no word
                                                                                   without credit.
   ``pipeline_room_fault``             deliberate ``FAULT`` 1: room from the       One stream backlogged with ``phy_ready``
                                       words held only, so a lone stream at        low: grants stop with four words held and
                                       depth 2 is granted in five cycles in a      none in flight, and every word leaves in
                                       row into a four-word buffer                 order when ``phy_ready`` rises.
   ``pipeline_read_fault``             deliberate ``FAULT`` 2: the landing read    Backlogged stream at zero credit, depth 1
                                       left out of the request, so reads in        and 2: the prefetch buffer fills to its
                                       three cycles in a row at depth 2 find the   depth and reads stop.
                                       buffer full
   ``pipeline_head_fault``             deliberate ``FAULT`` 3: the head stage      Depth 2, grants of one stream in
                                       reads the slot at the new head pointer,     consecutive cycles then a gap: words in
                                       which is empty                              order, none twice.
   ``pipeline_bypass_fault``           deliberate ``FAULT`` 4: a grant in the      Entry into an empty queue with credit and
                                       cycle in which the entry lands, before it   room: the first grant comes in the cycle
                                       is in its slot                              after ``rd_valid``, never in it.
   ==================================  ==========================================  ===========================================

6. Limits of the models
=======================

The models were cut to two streams, two words of receive buffer per
stream, a 2-bit sequence number and a credit limit of 1 in the pipeline,
so that each run finishes in under a minute. They leave out the following,
which the testbench covers:

* three streams on port B, two reads losing in one cycle, and the port A
  write order;
* the write side of the queues: writes appear as arbitrary arrivals, so a
  write held back by a refill read on its single-port bank is an arrival
  one cycle later, and the queue holds an entry or none;
* ``PREFETCH_DEPTH`` 3 and 4;
* the choice of the deficit round-robin and the token bucket, which the
  pipeline model replaces by any eligible stream or none, and
  ``STREAM_ENABLE``, ``CREDIT_RELOAD`` and reset in the pipeline model;
* the register on the ``crd_inc`` inputs, which only delays a return;
* the ``CREDIT_ERROR`` register and its clear, limits other than the part
  size, and a limit written while the count is above it;
* a reload mask of several streams: each reload names one stream, so the
  refusal of a whole mask that names an enabled stream beside disabled ones
  is left to the testbench (``+test=reload``);
* the timing of the credit model: its events interleave one at a time,
  and only the same-cycle cases of the LMX interface specification,
  section 7, are single events;
* SEC-DED correction, the header fields other than the sequence number,
  the deficit clear, and throughput, which is measured in simulation.
