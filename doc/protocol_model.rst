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
``model/run_models.sh`` (``make model``) runs every configuration and every
deliberate fault of section 5, then the reference model's self check and a
copy of the reference model with release 1.3's two-cycle refill loop, which
the check must reject. It writes the verifiers, logs and traces to
``build/model/`` and fails when a model cannot run, finds an error, or
misses a fault. The models describe release 1.4: the ``crd_inc`` register,
the delayed credit reload, the three-cycle refill loop, the head stage and
the output register with its FIFO (LMX design specification, sections 2,
6 and 16).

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
   sample return                     ``crd_inc`` into its register at the ports, one return at a
                                     time per stream
   return                            the registered return is counted: count plus 1, or at the limit
                                     the count stays and ``CREDIT_ERROR`` is set
   grant and return in one cycle     count unchanged, word into the output buffer
   disable, enable                   ``STREAM_ENABLE`` bit, count unchanged
   write limit                       ``CREDIT_LIMIT`` from 0 to the buffer size, only while disabled
   reload                            ``CREDIT_RELOAD`` written, only when the reload rule allows;
                                     with the reload check, a reload of an enabled stream changes
                                     nothing
   reload acts                       count loaded with the limit; grants may come between the write
                                     and this event, and no setting of the stream changes between
   reload of an enabled stream       only with ``RELOAD_ENABLED`` 1: software reloads an enabled
                                     stream at any time, with no regard to the reload rule; the
                                     count is loaded, or with the reload check nothing changes
   reload acts with a grant in one   count becomes the limit less 1, word into the output buffer;
   cycle                             not with the reload check, which reloads only a disabled
                                     stream
   reset of LMX alone                every LMX register as after reset, output buffer and the
                                     ``crd_inc`` register emptied; the link, the receive buffer and
                                     returns in flight keep their words
   ================================  ===============================================================

A word that a state does not expect is an error: a word whose sequence
number is not the next one, a word for a full part of the receive buffer,
and a return at the limit of a word sent since the last reset.

Two switches model release 1.2's function change (LMX interface
specification, section 3.5). ``RELOAD_CHECK`` 1 is the reload check of the
fixed levels: a reload of an enabled stream answers SLVERR and leaves the
count as it was. ``RELOAD_ENABLED`` 1 adds software that reloads an enabled
stream at any time, whatever is on its way; for a disabled stream software
still keeps the reload rule.

Three switches give release 1.4's timing. ``RETURN_REG`` 1 counts a return
from the register, one event after it was sampled. ``RELOAD_DELAY`` 1 splits
a reload into its write and its action, as the register file's write at
edge E acts on the count at E+2 (LMX interface specification, section 6.2),
and lets grants of the stream fall between. A setting written after the
reload acts after it, since the settings are delayed alike, so no enable,
disable or limit write of the stream falls between. ``RELOAD_IDLE`` 1 adds
to the reload rule that the stream is disabled or at a count of 0. With
these three switches and the two of release 1.2 at 0 the model is release
1.1's function with release 1.3's timing, and its run ``credit_release13``
explores the same 608,372 states as the model did before any switch was
added.

1.2 Pipeline model
------------------

``model/murphi/pipeline.m`` models the refill loop, the grant and the head
pipeline cycle by cycle. One rule is one ``clk`` cycle. Its parameters are
the inputs of the cycle: the grant (either stream, if eligible, or none), a
queue write per stream, and ``phy_ready``. Every value that decides the
cycle is read from the registers at its start, and every register is
written at its end. The state is listed in the table below.

.. table:: State of the pipeline model

   ======================  ================================================================
   register                content
   ======================  ================================================================
   queue                   per stream, holds an entry or not
   macro input registers   per stream, a read acknowledged in the cycle before and its
                           entry
   ``DOUT``                per stream, a read acknowledged two cycles before (``rd_valid``)
                           and its entry
   waited read             per stream, a port B read that lost in the cycle before
   turn                    port B pointer for fills in turn
   prefetch slots          ``PREFETCH_DEPTH`` slots per stream, head pointer and count held
   registered grant        stream, slot index and entry of the cycle before's grant
   head stage              valid, stream and entry of the word selected in the cycle before
   room                    the room register for the next cycle
   output buffer           the output register, which drives the link, and a FIFO of four
                           words behind it
   ======================  ================================================================

The combinational paths within a cycle are the ones that the LMX design
specification, sections 2, 6 and 16, states:

* Eligibility reads the head valid bit (count held above 0) and the room
  register. Credits and ``STREAM_ENABLE`` are left out: a grant that either
  holds back is a cycle without a grant, which the scheduler of the model
  may choose in any cycle.
* The read request is ``held + outstanding - grant < PREFETCH_DEPTH``, with
  the reads in the macro input registers and on ``DOUT`` outstanding, so a
  grant raises the refill read in its own cycle.
* On a single-port queue an acknowledged read always goes. On port B one
  read goes per cycle, in the order of the LMX interface specification,
  section 5.5.
* A read acknowledged in cycle t is in the macro input registers in t+1 and
  on ``DOUT`` in t+2, is written behind the held entries at the end of t+2,
  and can be granted in t+3.
* In the cycle after a grant the head select reads the slot named by the
  registered slot index and loads the head stage at the end of that cycle.
  The slot is freed at the grant and keeps its word through that read.
* In the cycle after that, the head stage's word goes into the output
  register, or behind it into the FIFO when the output register holds a
  word.
* Room for the next cycle is the words of the output buffer, plus the head
  stage's valid bit, plus the registered grant, at most ``ROOM_MAX`` (3),
  all from the start of the cycle.
* One word leaves the output register at the end of a cycle with
  ``phy_ready`` high.

The scheduler is free to grant any eligible stream or none, which covers
the deficit round-robin, the token bucket and the credits. After each cycle
the slots of a stream are renamed so that its head is slot 0. Every slot
operation counts from the head, so the renaming changes no behaviour, and
it keeps the runs at depth 4 under a minute. Each configuration is run at
``PREFETCH_DEPTH`` 1 to 4, with three queue arrangements: each stream on
its own single-port queue, ``aud0`` with ``ctl`` on port B, and ``aud0``
with ``aud1`` on port B.

With ``LONE`` 1 the model holds the lone-stream case: stream 0 has a
backlog that never runs out, stream 1 has no word, ``phy_ready`` is high,
and the scheduler grants stream 0 whenever it is eligible. Its steady state
repeats from cycle to cycle, so these runs count only a state without a
next state as a deadlock.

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
   pipeline  no grant of an entry that has not landed in its slot          assertion
   pipeline  a granted stream always requests its refill in the grant's    assertion
             cycle
   pipeline  a port B read that lost is requested again in the next cycle  assertion
   pipeline  no landing entry finds its prefetch buffer full, and held     assertion,
             entries plus reads outstanding never exceed the depth         invariant
   pipeline  the head select reads the entry that was granted              assertion
   pipeline  the output buffer never takes a sixth word, and the words     assertion,
             that it holds, plus the head stage and the registered grant,  invariant
             never exceed five
   pipeline  every word leaves in order, none lost and none twice          assertion
   pipeline  each stream can always reach the output register              liveness
   pipeline  a lone backlogged stream is eligible in every cycle from      invariant
             cycle 3 on (``LONE`` 1)
   ========  ============================================================  ==========

In the pipeline model each entry is numbered by its place in its stream,
counted from the next entry that the link must carry, so the order check
is that the word leaving the output buffer has number 0.

3. Results
==========

Every configuration was run with Rumur 2025.02.02 from the Debian package,
by ``make model`` on the models of commit 9acf2b4 (5 min 16 s in all), and
every run ended as expected. The results are listed in the table below. The
times are wall-clock times on two threads of the build machine, fault runs
on one, and vary with its load. The reference model's runs report no states.

.. table:: Model runs

   ====================================  ==========================  =========  =======
   run                                   result                         states  time, s
   ====================================  ==========================  =========  =======
   ``credit``                            no error                      992,836       20
   ``credit_release13``                  no error                      608,372       15
   ``credit_reload_window``              counterexample, section 5       6,800        2
   ``credit_enable_loads``               counterexample, section 5       2,164        3
   ``credit_enable_loads_overflow``      counterexample, section 5       9,239        3
   ``credit_reload_in_flight``           counterexample, section 5       9,906        2
   ``credit_lost_return``                counterexample, section 5         673        3
   ``credit_reload_check``               no error                      976,312       16
   ``credit_reload_enabled``             counterexample, section 5       8,430        2
   ``credit_reload_check_in_flight``     counterexample, section 5      14,111        3
   ``pipeline_depth1_own_queues``        no error                        7,984        3
   ``pipeline_depth1_ctl_audio``         no error                        7,194        2
   ``pipeline_depth1_audio_pair``        no error                       11,476        4
   ``pipeline_depth2_own_queues``        no error                       50,864        8
   ``pipeline_depth2_ctl_audio``         no error                       40,402        7
   ``pipeline_depth2_audio_pair``        no error                       64,216       10
   ``pipeline_depth3_own_queues``        no error                      123,568       19
   ``pipeline_depth3_ctl_audio``         no error                       93,746       15
   ``pipeline_depth3_audio_pair``        no error                      152,028       23
   ``pipeline_depth4_own_queues``        no error                      227,888       39
   ``pipeline_depth4_ctl_audio``         no error                      168,826       29
   ``pipeline_depth4_audio_pair``        no error                      277,104       44
   ``pipeline_lone_depth3_own_queue``    no error                            7        2
   ``pipeline_lone_depth3_port_b``       no error                            7        2
   ``pipeline_lone_depth2``              counterexample, section 5           5        2
   ``pipeline_room_strict``              counterexample, section 5           7        1
   ``pipeline_room_loose``               counterexample, section 5      65,300        7
   ``pipeline_room_loose_overflow``      counterexample, section 5     214,512       21
   ``pipeline_read_fault``               counterexample, section 5       1,708        2
   ``pipeline_head_fault``               counterexample, section 5       1,188        2
   ``pipeline_bypass_fault``             counterexample, section 5          64        3
   ``reference_model``                   self check passed                            0
   ``reference_model_loop2``             fault caught, section 5                      0
   ====================================  ==========================  =========  =======

The cover point in the credit model, a return at the limit of a word sent
before a reset, was hit 76,256 times in the run ``credit``: section 4.1
gives the consequence.

``credit_release13`` has release 1.3's timing and reaches the same 608,372
states as the model before the switches of release 1.4 were added.
``credit_reload_check`` reaches fewer states than ``credit`` although it
adds software that reloads enabled streams at any time: a refused reload
changes no state, and the check refuses the reloads of enabled streams at
a count of 0 that ``credit`` takes.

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
* Release 1.4. A return counted one cycle after it is sampled loses no
  credit and overflows nothing (``credit``). A return held in the
  ``crd_inc`` register when LMX alone is reset is lost with the register,
  without setting ``CREDIT_ERROR``, like a return that arrives after the
  reset except for the error bit. The restart order of the specification
  covers both.
* *New in release 1.4.* A reload acts two cycles after its write, and a
  grant of the stream in the cycle between is not counted against the
  loaded count. An enabled stream with credit and a head word can be
  granted there although nothing of it was on its way at the write, and
  the receive buffer then overflows by that word
  (``credit_reload_window``). The reload rule therefore also needs the
  stream disabled by an earlier write, or at a count of 0 (``RELOAD_IDLE``
  1, ``credit``); the LMX interface specification, section 3.5, states it.
  The restart order, which disables the stream first, and the reload
  check, which reloads only disabled streams, keep the rule.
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

* A read counts as outstanding from its acknowledge through the cycle in
  which its word is on ``DOUT`` and written into the prefetch buffer (the
  ``rd_valid`` cycle). Leaving the ``DOUT`` cycle out lets one read too
  many start, and the entries held and the reads outstanding exceed the
  depth (``pipeline_read_fault``).
* A landing entry is written into the slot behind the held entries, found
  from the head pointer and the count held at the start of the cycle. That
  slot is never the one granted in the same cycle, and no word lands in a
  freed slot before the third edge after its grant, so the granted word
  survives for the head select.
* The head select reads the slot named by the registered slot index, never
  the one at the present head pointer, which has already moved on
  (``pipeline_head_fault``).
* The head valid bit comes from the prefetch registers alone, with no
  bypass of the word on ``DOUT``. An entry can be granted at the third edge
  after its read is acknowledged (``pipeline_bypass_fault``).
* With a depth of D a lone backlogged stream is granted in D/3 of the
  cycles, capped at every cycle: at depth 3 in every cycle from cycle 3 on
  (``pipeline_lone_depth3_own_queue``, ``pipeline_lone_depth3_port_b``), at
  depth 2 not in cycle 5 (``pipeline_lone_depth2``).
* Room for the next cycle is the words in the output register and the FIFO,
  plus the head stage, plus the registered grant, at most 3, all from
  registers. Then the words owned never exceed five, and a word pushed
  while the output register holds one always finds a FIFO entry free. A
  bound of 4 lets a stream be granted while six words are owned, and with
  ``phy_ready`` low the sixth word finds the FIFO full
  (``pipeline_room_loose``, ``pipeline_room_loose_overflow``). A bound of 2
  holds a lone stream back in cycle 7 although ``phy_ready`` is high
  (``pipeline_room_strict``). With ``phy_ready`` high the output buffer
  holds at most one word, and a bound of 3 keeps the room open.
* A granted stream always raises its refill read in the grant's cycle. On
  port B the refill can still lose to a waited read or a ``ctl`` fill, and
  the entry then lands a cycle or more later. The lone-stream rate holds on
  port B only while no other stream competes for the port.
* A read that lost on port B is always requested again in the next cycle,
  so "a read that lost in the cycle before" is well defined with two
  streams. With three streams on port B (``aud0``, ``aud1`` and ``ctl``),
  two reads can lose in one cycle; the LMX interface specification, section
  5.5, gives their order in the next cycle, and the models do not cover
  that case.
* The port B pointer for fills in turn moves past the stream that it
  served and stays where it is when a waited read, a ``ctl`` fill or a
  granted refill takes the port.

5. Counterexamples and directed tests
=====================================

Each counterexample is a trace in ``build/model/NAME.log``. The
counterexamples of the credit rules are listed step by step below, and
every counterexample, with the directed test that it calls for, is listed
in the last table. With release 1.4's timing a trace shows a reload as its
write and its action, and a return as its sample and its count; the step
tables below join each pair into one step where nothing else falls between.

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
following table (``credit_reload_in_flight``). The reload at step 6 is
allowed because the receive buffer is empty, no return is in flight and the
count is 0, while ``phy_ready`` is low and two words wait in the output
buffer.

.. table:: Overflow when a reload misses a word on its way

   =====  ==========================================  ======  ===========  ====
   step   event                                       count   on its way   held
   =====  ==========================================  ======  ===========  ====
   1      ``CREDIT_LIMIT_0`` written with 2           0       0            0
   2      enable, count unchanged                     0       0            0
   3      ``CREDIT_RELOAD`` written, then acts        2       0            0
   4-5    two grants; both words wait to be sent      0       2            0
   6      ``CREDIT_RELOAD`` written, then acts        2       2            0
   7      grant                                       1       3            0
   8-10   three words sent on the link                1       3            0
   11-13  three words arrive; the third overflows     1       0            2
   =====  ==========================================  ======  ===========  ====

Release 1.2's reload check gives the two traces in the following tables.
``credit_reload_enabled`` has no check: the reload written at step 5 loads
an enabled stream that has a word in the output buffer, and acts together
with a grant at step 6.

.. table:: Overflow when an enabled stream is reloaded without the check

   =====  ==========================================  ======  ===========  ====
   step   event                                       count   on its way   held
   =====  ==========================================  ======  ===========  ====
   1      ``CREDIT_LIMIT_0`` written with 2           0       0            0
   2      enable, count unchanged                     0       0            0
   3      ``CREDIT_RELOAD`` written, then acts        2       0            0
   4      grant; the word waits to be sent            1       1            0
   5      ``CREDIT_RELOAD`` of the enabled stream     1       1            0
          written
   6      reload acts with a grant, same cycle        1       2            0
   7      grant                                       0       3            0
   8-10   three words sent on the link                0       3            0
   11-13  three words arrive; the third overflows     0       0            2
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

Release 1.4's reload acts two cycles after its write. Without the rule that
the stream be disabled or at a count of 0, the trace in the following table
comes out (``credit_reload_window``). At step 5 nothing of the stream is on
its way, so the reload rule of release 1.3 allows the write.

.. table:: Overflow when a grant falls between a reload's write and its action

   =====  ==========================================  ======  ===========  ====
   step   event                                       count   on its way   held
   =====  ==========================================  ======  ===========  ====
   1      ``CREDIT_LIMIT_0`` written with 2           0       0            0
   2      enable, count unchanged                     0       0            0
   3-4    ``CREDIT_RELOAD`` written, then acts        2       0            0
   5      ``CREDIT_RELOAD`` written again             2       0            0
   6      grant                                       1       1            0
   7      reload acts with a grant, same cycle        1       2            0
   8      grant                                       0       3            0
   9-11   three words sent on the link                0       3            0
   12-14  three words arrive; the third overflows     0       0            2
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
   ``credit_reload_window``            ``RELOAD_IDLE`` 0: a reload of an enabled   Enabled stream with credit and a backlog,
                                       stream with credit and nothing on its way,  reload written: the grant of the cycle
                                       a grant before it acts, and three words     between the write and the load is not
                                       reach a two-word part                       counted, and the stream sends its limit
                                                                                   plus one word (release 1.4; the rule of
                                                                                   the specification forbids this reload).
   ``pipeline_lone_depth2``            ``DEPTH`` 2: a lone backlogged stream is    Lone backlogged stream with credit and
                                       granted in cycles 3 and 4 and not in 5      ``phy_ready`` high: ``lone_stream_pct``
                                                                                   100.0 at the depth that the RTL is built
                                                                                   with (the workload run).
   ``pipeline_room_strict``            ``ROOM_MAX`` 2: the lone stream is held     The same run: the room never stops a lone
                                       back by the room in cycle 7 with            stream while ``phy_ready`` stays high.
                                       ``phy_ready`` high
   ``pipeline_room_loose``,            ``ROOM_MAX`` 4: with ``phy_ready`` low a    One stream backlogged with ``phy_ready``
   ``pipeline_room_loose_overflow``    stream is granted six cycles in a row, six  low: grants stop with five words owned,
                                       words are owned, and with the invariant     and every word leaves in order when
                                       off the sixth finds the FIFO full           ``phy_ready`` rises.
   ``pipeline_read_fault``             deliberate ``FAULT`` 2: the read on         Backlogged stream at zero credit: the
                                       ``DOUT`` left out of the request, so one    prefetch buffer fills to its depth and
                                       read too many starts while no grant comes   reads stop.
   ``pipeline_head_fault``             deliberate ``FAULT`` 3: the head select     Grants of one stream in consecutive
                                       reads the slot at the new head pointer,     cycles then a gap: words in order, none
                                       which is empty                              twice.
   ``pipeline_bypass_fault``           deliberate ``FAULT`` 4: a grant in the      Entry into an empty queue with credit and
                                       cycle in which the word is on ``DOUT``,     room: the first grant comes in the cycle
                                       before it is in its slot                    after ``rd_valid``, never in it.
   ``reference_model_loop2``           the reference model with a two-cycle        The workload run's lone phase:
                                       refill loop: its self check finds a lone    ``lone_stream_pct`` 100.0 with
                                       stream at depth 2 in every cycle, not in    ``PREFETCH_DEPTH`` 3.
                                       two of three
   ==================================  ==========================================  ===========================================

6. Limits of the models
=======================

The models were cut to two streams, two words of receive buffer per
stream and a 2-bit sequence number, and the pipeline model leaves out the
credits and renames its slots after each cycle, so that each run finishes
in under a minute. They leave out the following, which the testbench
covers:

* three streams on port B, two reads losing in one cycle, and the port A
  write order;
* the write side of the queues: writes appear as arbitrary arrivals, so a
  write held back by a refill read on its single-port bank is an arrival
  one cycle later, and the queue holds an entry or none;
* the credits, ``STREAM_ENABLE``, ``CREDIT_RELOAD`` and reset in the
  pipeline model, and the choice of the deficit round-robin and the token
  bucket, which it replaces by any eligible stream or none;
* the pointers of the output FIFO: the model keeps the output register and
  the FIFO as one ordered list of up to five words;
* the lone-stream rate with another stream on port B, and the rate of
  several backlogged streams (``link_busy_pct``), which the workload run
  measures;
* the ``CREDIT_ERROR`` register and its clear, limits other than the part
  size, and a limit written while the count is above it;
* a reload mask of several streams: each reload names one stream, so the
  refusal of a whole mask that names an enabled stream beside disabled ones
  is left to the testbench (``+test=reload``);
* the timing of the credit model: its events interleave one at a time; the
  ``crd_inc`` register and the reload's delay are separate events, the
  one-cycle delay of the other settings only orders them behind a pending
  reload, and only the same-cycle cases of the LMX interface specification,
  section 7, are single events;
* SEC-DED correction, the header fields other than the sequence number,
  the deficit clear, and throughput, which is measured in simulation.
