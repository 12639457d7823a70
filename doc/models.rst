Protocol models
===============

Retry suppression is checked with two Murphi models before the RTL is
written. The message model follows every message between the host, the
engine, the backend and the sweeper, and treats a message that a state does
not expect as an error. The pipeline model follows the lookup, the tag table
port, the completion path, the posting unit and the staging buffer cycle by
cycle, with the stalls and bypasses of the specification (Command pipeline,
Tag table port schedule, Completion path, Done-write queue, Replay buffer and
room, Staging buffer). Both run at the smallest size at which requests
collide: one queue and one set of two ways.

``make model`` builds both models with rumur, compiles the verifiers with
``-O2 -mcx16`` and runs them with four threads. It fails when a model reports
an error, leaves a cover point unreached or fails its liveness property, and
when a run takes more than five minutes. ``make model-variants`` builds each
model with one fault put back, selected by its ``VARIANT`` constant, and
fails unless every variant ends in its expected counterexample. Neither
target runs in CI. The Makefile fragment is ``model/model.mk``, and logs with
the counterexample traces are left in ``build/model``.

Message model
-------------

``model/messages.m`` has three CIDs, two signatures, four capsules in all,
an epoch counter modulo 4 with a window of 2, and one repeated completion.

.. list-table::
   :header-rows: 1

   * - agent
     - behaviour
   * - host
     - sends a new command on a CID whose previous command has been
       answered, with another signature than that command; resends any
       command it has sent, at any time, which includes a command superseded
       by a CID reuse
   * - engine
     - looks each capsule up and decides drop, replay or new as the interface
       (Retry suppression) states, picks the way, waits on a full set; checks
       each completion against its entry and the pending completions, writes
       the record, asks for the posting and writes the entry done after the
       posting entered the response path and the record write landed
   * - posting unit
     - posts replays ahead of completions into a two-deep response path;
       a completion's response is held until its done write
   * - backend
     - completes the commands it holds in any order, and repeats one
       completion
   * - sweeper and epoch
     - the sweeper frees an expired done entry at any time; the epoch
       advances only when no expired entry is left, which stands for the
       sweeper's visit of every entry within an epoch
   * - queues
     - capsule stream and lookup queue two deep, completion queue two deep

The model checks:

* at most one entry for each queue and CID;
* an entry in flight belongs to the command that allocated it, and a tag is
  never sent again while the backend holds it;
* a replay returns the completion of the latest execution of that CID, whose
  signature equals the duplicate's, and replays leave in capsule order;
* a command superseded by another signature on its CID is never replayed;
* every executed command gets exactly one response from its own completion,
  and no first completion is dropped as a stray;
* a command sent after the host received the response of the entry's command
  never finds that entry in flight;
* liveness: from every state the engine can drain to a state with nothing in
  progress, which also excludes deadlock.

Cover points show that the run reaches replays, drops in flight, CID reuse,
eviction of a done entry, a full set, execution of an expired or superseded
command, sweeper frees, a held response, and a repeated completion arriving
while the first is pending, after the done write and after the sweeper freed
the entry.

Pipeline model
--------------

``model/pipeline.m`` advances every register of the block in one rule per
cycle. The host, the backend, ``rsp_out_ready``, ``cmd_out_ready`` and the
epoch counter choose their inputs freely in each cycle, within the valid and
ready rules of the interface (Conventions). Its size is three CIDs, two
signatures, three capsules, two epochs with a window of 1, four staging
slots and a two-deep completion queue.

.. list-table::
   :header-rows: 1

   * - cycle
     - modelled step
   * - L
     - last beat registered
   * - L+1
     - lookup request queued and read from the queue in the same cycle when
       the lookup is free; staging write presented
   * - L+2
     - both macros read; slot written at the write pointer, which advances;
       every write presented in L+2 merged and the queued done writes of L+2
       marked done with their stamps; compare, with each way's age taken
       with the epoch of the next cycle, registered at edge L+3
   * - L+3
     - way pick and decision
   * - L+4
     - decision and slot flag registered; allocation write presented, or in
       L+5 when the next lookup read holds the bank; staging read of the slot
       presented; replay record read presented
   * - L+5, L+6
     - staging macros read, SQE in the output stage; record read, record in
       the replay buffer
   * - later
     - posting selected (replays first), three response stages, completion
       entry read and check, record write, done write in the order of the
       checks, or its cancel at an allocation of the entry

Each of the two macros has its own arbiter in the order of the specification
(Tag table port schedule), with one sweeper lane per macro. The model checks
the properties of the message model and, in addition, that no staging slot is
overwritten before it is read or passed, that every decision marks its own
capsule's slot, that commands leave ``cmd_out`` in capsule order with the tag
of their own decision, that the sweeper never frees an entry in flight, that
a done write finds the entry it read, that no allocation takes an entry
whose completion is pending and not yet posted, and that the replay buffer
never overflows. The response check is exact to the cycle: a capsule whose
last beat is accepted at or after the edge that accepts the response at
``rsp_out`` must not find the entry in flight.

The response is never held. A posted completion's done write waits in the
done-write queue with its stamp, the epoch of its posting, and is granted
when its turn in the order of the checks comes and its macro is free. In the
cycle after the lookup read, each queued done write of the set whose entry
is not being allocated in that cycle marks its way, and the compare takes a
marked way as done with the queued stamp. An allocation of an entry whose
done write is queued cancels that write at the edge after the allocation is
granted; a check in the allocation cycle still finds the completion pending.

A second run sets ``OTHER_READS`` to 4. It adds up to four entry reads of
other sets' completions whose tags lie in the macro of way 0, at their place
in the arbiter. This run checks safety only, since the reads are bounded.

Left out
--------

* More than one queue and set, and the hash. Traffic of other sets enters
  only as the entry reads above, not as lookups, allocations or done writes.
* The parser's checks other than the digest error flag, malformed capsules,
  and the CRC32C values.
* Queue contexts, SQ head and phase, the CQE fields, and ``rsp_out`` order
  between completions and replays, which the interface leaves free.
* The ``retry`` bit and the late change, ``ENABLE``, resets, the clear after
  reset, the register port and scan. The queued ``retry`` bit is passed to
  the compare beside the stamp in the RTL, which the model does not check.
* ``WINDOW`` of 0 and changes of ``WINDOW`` or ``EPOCH_LEN`` at run time.
* Latency and rate figures.
* Full sizes: 64 staging slots are cut to 4, the eight-deep completion queue
  to 2 (message model and pipeline), the pending list of eight tags to one
  flag per tag, and the eight-entry replay buffer keeps its room rule but
  never holds more than three replays.
* Repeated completions in the pipeline model, except in its variant 6. With
  even a repeat that arrives while the first completion is pending, the
  pipeline can fail (see below), so the passing run has none.
* The cycle in which the RTL's pending list passes a cancelled entry at its
  head. The model takes a cancelled done write out of the order at once, so
  the RTL's done writes behind it wait one cycle longer than the model's;
  the lookup compares them while they wait.
* In the run without other reads no allocation meets a queued done write:
  a cover point there was not reached, while the run with four other reads
  reached it 87,100 times. Since every cover point must be reached in every
  run, the model has none there; the variants ``pipeline_no_done_cancel``
  and ``pipeline_forward_allocated`` show that the case is reached.

Decisions
---------

The specification does not state the following. The models take them as
listed, and the specification should take them over.

.. list-table::
   :header-rows: 1

   * - subject
     - decision
   * - response and done write
     - The message model holds a completion's response until its done write,
       which stands for an entry that is done from its posting. The pipeline
       model, like the RTL, never holds the response: the lookup compares
       the queued done writes (specification, Done-write queue). This is the
       fix of fault 2.
   * - repeated completions
     - The backend returns exactly one completion per command. A repeated
       completion is dropped only if, when checked, its entry is free, done
       or has a completion pending; otherwise it is taken as the completion
       of the command that holds the tag (fault 1). The message model
       assumes a repeat is checked before its tag is in flight again.
   * - host
     - A CID is reused only after the response of its previous command, and
       with another signature. A command reusing a CID with the same SQE
       inside the window is a duplicate and is replayed.
   * - staging write pointer
     - The slot is taken when its halves are written (edge L+2), not at the
       decision. Committing it one cycle after the decision loses the slot
       to the next capsule (variant 1); committing it at the decision works
       only because the decision lands one edge before the next write.
   * - staging reads
     - A skipped slot is passed in any cycle, one a cycle; a send slot is read
       only in a cycle without a staging write and only when the output
       stage has room for it and for the read in flight. The slot is free at
       the edge after its read is presented.
   * - lookup queue
     - Four entries. A full decision rereads in the decision cycle ahead of
       the queue head.
   * - completion check
     - The entry read is presented from the head of the completion queue;
       the check is made in the next cycle against the pending flags, and a
       good completion becomes pending, queues its record write and its
       posting at the following edge.
   * - level 5 of the arbiter
     - The model grants entry reads of completions, and the reads of other
       sets' completions, ahead of done writes. The specification and the
       RTL grant a done write first. The model's order only delays done
       writes further, which the done-write queue covers.
   * - entered the response path
     - The edge at which the posting's CQE is registered. The done write is
       requested from that cycle once the record write has landed.
   * - done write
     - Writes the word captured by the completion's entry read, with
       ``done``, ``stamp`` (the epoch of the posting) and ``retry``. Done
       writes are granted in the order of their checks.
   * - allocation over a queued done write
     - Cancels the done write at the edge after the allocation is granted.
       A queued done write whose entry is being allocated in the cycle after
       a lookup read is not taken for that lookup's compare (variant 8).
   * - sweeper lane
     - Evaluates the age with the epoch of its read cycle, asks for its write
       from the next cycle, and cancels the free if an allocation or done
       write to its address is presented in any cycle after its read.
   * - epoch
     - Advances only after every lane has finished a visit in the current
       epoch, which is what the hardware minimum of ``EPOCH_LEN`` provides.
   * - age at lookup
     - Computed in the cycle of the read data with the epoch that the next
       cycle, the decision's, will have (the 1 GHz grade's schedule); this is
       the age that release 2.0 computed in the decision's cycle.
   * - ``cap_in_ready``
     - The registered AND of the room conditions of the specification (Replay
       buffer and room). A command waiting for a full set lowers it only
       through the lookup queue's room.

Results
-------

Runs of ``make model`` with four threads on the project machine, with the
done-write queue and, from release 3.0, the ages taken in the cycle of the
read data (``make model model-variants`` on the model of the commit that
adds that schedule; the state counts equal those of the earlier model):

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 5,175,192
     - 18,830,980
     - 62 s
     - pass, all cover points reached
   * - pipeline model
     - 263,668
     - 677,800
     - 60 s
     - pass, all cover points reached
   * - pipeline model, four other reads
     - 5,235,332
     - 22,246,874
     - 264 s
     - pass (safety only)

.. list-table::
   :header-rows: 1

   * - variant
     - fault put back
     - counterexample
     - steps
   * - ``messages_early_response``
     - response may leave before the done write (plan as written)
     - entry still in flight after its response left
     - 8
   * - ``messages_late_repeat``
     - repeated completion checked after its tag was reused
     - completion taken for another command
     - 12
   * - ``messages_early_done``
     - done write before the posting and the record write (R3)
     - replay of an entry without a record
     - 7
   * - ``messages_any_signature``
     - done hit replayed whatever its signature
     - replay returns another command's completion
     - 10
   * - ``pipeline_late_commit``
     - staging slot committed one cycle after the decision (R1)
     - staging slot overwritten
     - 8 cycles
   * - ``pipeline_no_cancel``
     - sweeper free never cancelled (R2)
     - sweeper frees an entry in flight
     - 19 cycles
   * - ``pipeline_late_record``
     - done write right after the check, record written as the response
       leaves (R3)
     - replay of an entry without a record
     - 18 cycles
   * - ``pipeline_no_merge``
     - writes of the cycle after the lookup read not merged
     - tag sent again while the backend holds it
     - 13 cycles
   * - ``pipeline_early_response``
     - queued done writes not compared by the lookup (plan as written), four
       other reads, two CIDs
     - entry still in flight after its response left
     - 23 cycles with one thread, 22 to 27 with four (27 on the model of
       release 3.0)
   * - ``pipeline_late_repeat``
     - backend repeats a completion while the first is pending
     - completion taken for another command
     - 20 cycles
   * - ``pipeline_no_done_cancel``
     - allocation does not cancel the queued done write, two other reads,
       two CIDs
     - done write to an entry that changed
     - 19 cycles
   * - ``pipeline_forward_allocated``
     - queued done write of an entry being allocated taken for the compare,
       two other reads, two CIDs
     - replay returns another command's completion
     - 22 cycles

Faults found
------------

Fault 1, repeated completion taken for the next command. The interface
(Completion and response) drops a completion as a stray when its entry is not
in flight or already has a completion pending. A repeated completion of
command A can, however, be checked after A's entry was given to a new
command with the same tag: a CID reuse with another signature, or an expired
resend, is placed in that same entry. The repeat is then good, the host gets
A's CQE under the new command, and the new command's own completion is later
dropped as a stray. Pipeline trace (``pipeline_late_repeat``, window 1,
cycle n is the cycle after edge n):

#. A (CID c, signature s) has its last beat at edge 3, is decided new in
   way 0 at edge 7 and leaves ``cmd_out`` at edge 10.
#. The backend presents A's completion in cycle 11; it is accepted at edge
   12, read in cycle 12, checked in cycle 13 and posted in cycle 14. Its done
   write is presented in cycle 15.
#. A resend of A has its last beat at edge 13 and its lookup read in cycle
   14, so the done write of cycle 15 is merged. The epoch advances at edge
   16, A's entry is expired at the compare, and the resend is decided new in
   the same entry at edge 17; its allocation write is presented in cycle 17.
#. The backend presents a second completion of A in cycle 16, while the
   first was still pending in cycle 15. It is accepted at edge 17; its entry
   read waits for the allocation write and is presented in cycle 18, finds
   the resend in flight with nothing pending, and is taken as the resend's
   completion. The resend's command is first presented at ``cmd_out`` in
   cycle 19, two edges after the repeat was accepted.

The message trace (``messages_late_repeat``) is the same with a CID reuse:
A completes, the backend repeats the completion, A is posted and done, the
host reuses the CID with another signature, the new command takes A's entry,
and the repeat is checked after it. A tag has no generation bits, so the
engine cannot tell the two completions apart, and a backend rule such as
"repeat before the tag appears again at ``cmd_out``" is not enough, since
the tag is reused two cycles before it appears there. The interface should
state the backend rule and the outcome as in the decisions table.

Testbench test: with window 1 and the shortest epoch, resend a command just
as it expires and return a second completion of the original in the four
cycles after its first; and the same with a CID reuse. The expected outcome
is the one the interface then states; a repeat that finds the entry done or
pending must be dropped with ``CNT_CPL_STRAY`` and must leave the stored
completion unchanged for a later replay.

Fault 2, entry still in flight after its response left. The interface
(Retry suppression) makes an entry done once its response has been accepted
into the response path, which is before it leaves ``rsp_out``. The plan
(Completion path) presents the done write only after the posting, at
priority 5 of the arbiter, behind lookup reads, allocation writes, sweeper
lanes that have waited three cycles and, as listed, completion entry reads,
with no bound. The response reaches ``rsp_out`` three cycles after the
posting. A host that reuses the CID at once sees its command dropped as a CID
conflict and never answered; a resend is dropped instead of replayed.
Pipeline trace (``pipeline_early_response``, plan as written, four entry
reads of other sets' completions in A's macro; this trace comes from a run
with one thread and three CIDs, while ``make model-variants`` runs this
variant with four threads and two CIDs and can print another trace of the
same length):

#. A (CID c, signature s) has its last beat at edge 3 and leaves
   ``cmd_out`` at edge 10. Its completion is accepted at edge 12, checked in
   cycle 13 and posted in cycle 14; its CQE is registered in cycle 15, from
   which cycle its done write is requested.
#. ``rsp_out_valid`` is high in cycle 17 and the response is accepted at
   edge 18.
#. A's macro is granted in cycle 15 and 16 to entry reads of other
   completions, in cycle 17 to the lookup read of a resend of A (last beat
   at edge 16), in cycle 18 to the sweeper lane, in cycle 19 to another
   entry read, in cycle 20 to the lookup read of a second resend, in cycle
   21 to another entry read and in cycle 22 to the sweeper lane again.
#. The second resend has its last beat at edge 19, one edge after the
   response left. Its compare in cycle 22 still finds A in flight, and it is
   dropped at edge 23.

The message trace (``messages_early_response``) shows the consequence: the
host receives A's response, reuses the CID with another signature, and the
new command is dropped as a CID conflict. With the queued done writes
compared by the lookup (specification, Done-write queue), the pipeline model
passes with the same four reads and without holding the response, and the
message model passes. The fix does not depend on how long a done write
waits, so it holds for every traffic.

Testbench test: reuse a completed command's CID with another signature, with
the capsule's first beat in the cycle after its response is accepted at
``rsp_out``, while the backend returns, in the cycles after that command's
completion, completions of four other commands whose tags lie in the same
tag macro (the same ``set[0]`` and the same way XOR ``set[2:1]``), and while
capsules arrive back to back. The new command must leave ``cmd_out``
(``CNT_CMD_SENT``), and ``CNT_CID_CONFLICT`` must not count. Repeat with a
resend instead of a reuse: it must be replayed. This test is the ``done_before_response``
phase of the bench's ``duplicates`` run. An earlier fix that held the
response for its done write broke the duplicate latency limit and was not
kept (run record b4: done write before the response).

Done-write queue. Two variants put back a fault of the queue. Pipeline
traces (window 1, cycle n is the cycle after edge n, each with two reads of
other sets' completions in the macro of way 0):

* No cancel (``pipeline_no_done_cancel``). A (CID c, signature s) has its
  last beat at edge 3, is decided new in way 0 and leaves ``cmd_out`` at
  edge 10. Its completion is read in cycle 12, checked in cycle 13 and
  posted in cycle 14; its done write joins the queue at edge 15 with the
  stamp of epoch 0. A resend of A has its last beat at edge 13, is read in
  cycle 14 and marks way 0 done from the queue in cycle 15. The epoch
  advances at edge 16, so A is expired at the compare, and the resend is
  decided new in the same entry at edge 17 and written in cycle 17. A's
  done write, held by a starved sweeper lane in cycle 15, by another read in
  cycle 16 and by the allocation in cycle 17, would land in cycle 18 over
  the resend's entry.
* Compare of an entry being allocated (``pipeline_forward_allocated``). As
  above up to A's posting in cycle 14. Resend R1 has its last beat at edge
  13, finds A expired and is decided new in way 0 at edge 17; its
  allocation write waits for the lookup read of cycle 17 and is written in
  cycle 18. Resend R2 has its last beat at edge 16 and is read in cycle 17,
  so its entry takes R1's allocation, but A's done write is still queued in
  cycle 18. Taking it for R2's compare makes R1's entry look done with A's
  stamp. The model's epoch counter wraps at edge 19, so A's age is 0 again,
  and R2 is replayed with A's completion at edge 20 although R1 is in
  flight. With four threads the same fault ends instead in R2 placed in
  the same entry and a tag sent to the backend twice.

Testbench test: window 1 and the shortest epoch, with the completions of four
other commands on A's tag macro after A's completion so that A's done write
waits; resend A so that its lookup falls just after A's posting and just
after an epoch advance, then resend it again three cycles later. The first
resend must leave ``cmd_out`` with A's tag, the second must be dropped as a
duplicate in flight (``CNT_DUP_DROP``), and the first resend's own completion
must be accepted and answered once. The same with a CID reuse of another
signature instead of the first resend.

Design review findings. The variants show that the fixes of R1 to R3 are
needed and, with the passing runs, that they hold at this size. Each trace is
a testbench case:

* R1 (``pipeline_late_commit``): A's last beat at edge 3, B's at edge 6, back
  to back. A's halves are written to slot 0 at edge 5 and A is decided at
  edge 7; if the slot were committed one cycle after the decision, B's
  write of cycle 7 would land in slot 0 at edge 8 and A would leave with
  B's SQE. Test: new, duplicate and digest-error capsules back to back, with
  the SQE and tag checked at ``cmd_out``.
* R2 (``pipeline_no_cancel``): A is done at cycle 15, a resend of A (last
  beat at edge 13) sees it expired after the epoch advance at edge 16, and
  the sweeper lane reads the same entry in cycle 16. The resend is allocated
  in cycle 17 and the sweeper's free follows in cycle 18, which must be
  cancelled. Test: window 1, shortest epoch, resends of each command as it
  expires under full traffic; every command must be answered once.
* R3 (``pipeline_late_record``): A's completion is checked in cycle 13; a
  resend of A (last beat at edge 12) reads the entry in cycle 13 and would
  see a done write of cycle 14 merged, and its record read in cycle 16 would
  find no record. Test: duplicates injected 1 to 40 cycles after the
  completion, with and without ``rsp_out_ready`` low; each is dropped or
  replayed with the original CQE.
* Bypass (``pipeline_no_merge``): A's last beat at edge 3 and a resend of A
  at edge 6. The resend's lookup read holds the bank in cycle 7, so A's
  allocation write moves to cycle 8 and is seen only through the merge.
  Test: a duplicate three cycles behind its original; one command at
  ``cmd_out`` and ``CNT_DUP_DROP`` counts one.
* CID reuse (``messages_any_signature``): A completes, and the CID is reused
  with another signature inside the window; the new command must be sent,
  not replayed. A later resend of A must be dropped while the new command is
  in flight and is executed again once it is done, which the interface
  implies (done, other signature) and should state.
