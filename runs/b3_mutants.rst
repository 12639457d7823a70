b3: mutant survivors
====================

The first mutant run of the sign-off command (commit 3d142ae with the bench of
commit 6e7a16b) passed its bars with nine survivors: 26 of 30 over all
modules and 15 of 20 in control logic. Each survivor was answered with a test
where the interface lets a test see it. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - answer
   * - ``cpe_lookup.sv:125``, queue count stuck
     - a capsule taken from a one-entry lookup queue in the cycle the next
       request arrives, after a full set
     - caught: ``fullset`` run, 30 trials stepping the next capsule by a cycle
   * - ``cpe_tag_table.sv:103``, macro 5
     - the sweeper's free write on tag macro 5 becomes a read
     - caught: ``sweeper`` run, one command per tag macro, ``CNT_FREED`` and
       way choice checked over two idle epochs
   * - ``cpe_regs.sv:202``, counter step
     - a counter keeps a pulse across a core reset
     - caught: ``core_reset`` run, resets at 18 offsets after counted events
   * - ``cpe_sweeper.sv:51``, read pacing removed
     - the sweeper reads more often; frees may come earlier within the epoch,
       which the interface allows
     - survives: the completion interval stays under 2.0 either way (1.835
       against 1.805 cycles)
   * - ``cpe_regs.sv:109``, early acknowledge
     - the core acknowledge rises three core cycles early
     - survives: read data is in place at least 20 ns before the register
       clock samples the acknowledge at 100 MHz
   * - ``cpe_tag_table.sv:82``, macro 7
     - a redundant term of the starved sweeper's grant
     - survives: the same term is already required by every grant it gates
   * - ``cpe_cpl_rx.sv:209``, record step
     - a record write held back by a replay read on the same macro
     - survives: that hold-back never arises, because a replay's lookup read
       holds the whole bank in the cycle its record write would need; a test
       of replays against back-to-back completions and strays on one macro
       was added to ``errors`` anyway
   * - ``cpe_cap_parser.sv:194``, short capsule
     - a short malformed capsule reloads the staging hold register
     - survives: every good capsule reloads that register before its own
       write
   * - ``cpe_regs.sv:126``, request capture
     - the capture skips the cycle the core first sees the request
     - survives: the request fields are stable for the whole handshake

After the new tests (commit e88b9d5) the same draw gives 28 of 30 over all
modules and 16 of 20 in control logic; coverage is 100% of lines and 99.1%
of branches. Three of the survivors point at terms that do no work in this
design (``cpe_regs.sv:109``, ``cpe_tag_table.sv:82``, ``cpe_regs.sv:126``).

The done-write queue (commit e44f007) moved the draw. Runs s3 to s5 give 28
of 30 over all modules and 16 of 20 in control logic with seven survivors
(``mutants`` of run s5, ``build/signoff/fatsia_cpe/mutants/mutants.csv``).
Five are of the kinds above: ``cpe_sweeper.sv:51`` (read pacing),
``cpe_tag_table.sv:82`` (the redundant grant term), ``cpe_cap_parser.sv:194``
(short capsule), ``cpe_regs.sv:126`` (request capture) and
``cpe_cpl_rx.sv:231``, a bit of the record step's index, which only matters
when ``record_ready`` is low while a record is due, and that never arises
(as for ``cpe_cpl_rx.sv:209`` above). Two are in the queue itself, and each
acts on one place of the pending list, the eight places that a completion
takes in turn from its entry check to its done write:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - what shows it
   * - ``cpe_lookup.sv:232``, place 2 left out of the forwarded stamp of
       way column 0, bit 1
     - a lookup that takes the done write queued in place 2 for column 0 sees
       its stamp with bit 1 cleared, so the entry looks two epochs older
     - a resend at an age of 0, in an epoch whose bit 1 is set, decided while
       that done write waits, with a window of 1 or 2
   * - ``cpe_cpl_rx.sv:301``, stamp of place 1 captured in every cycle
     - the stamp of a done write waiting in place 1 follows the current
       epoch, so a write that waits across an epoch edge stores the later
       epoch and the entry expires one epoch late
     - a response accepted before an epoch edge whose done write lands after
       it, then a resend at an age of 1 with a window of 1

A first phase at a window of two epochs after the done-write bursts (24 more
bursts with ``rsp_out_ready`` held low) failed a hand-made copy of the RTL
whose forwarded stamps are all zero, but on the unchanged RTL it ran short of
commands for one tag macro (``only 2 of 16 commands found for tag macro 2``),
because the table's done entries near a two-epoch window leave few sets whose
way the bench can predict. It was not kept.

The phase ``short_window`` of the ``duplicates`` run (commit 6af1699) answers
both. It empties the table with a window of 0 for two epochs and then sets a
window of 1, so that new commands take the first free way. Each trial holds
thirteen completions behind a full response path, then raises
``rsp_out_ready`` while capsules that allocate on the same tag macro arrive
back to back. The responses then leave at one a cycle while the last done
writes land 15 to 24 cycles after their responses. The completions before a
trial, counted from the core reset, put its last command in a chosen place.

* Eight trials in epochs 2 and 3 modulo 4, the last command on tag macro 0 or
  1 and in places 0 to 7, resend the last command with its last beat at the
  edge that accepts its response. The lookup takes the queued done write,
  and the resend must be replayed.
* An EPOCH read near each epoch edge, its request 4 ns after a register
  clock edge, brackets the edge. A read that returns the old epoch proves
  that the edge comes after its request, and the edge keeps that phase in
  every later epoch, so the model's epoch bounds are narrowed by every read.
  After four to seven epochs the nearest old-epoch and new-epoch requests
  are 2 or 3 cycles apart.
* Three trials accept their last response one cycle before the latest
  old-epoch request of the bracket, the last command in places 1, 4 and 7,
  and resend all thirteen commands in the next epoch, where they must be
  sent as new. With the probes, the last two or three done writes of each
  trial land after the edge, places 0 to 7 between the three trials.

Each mutant was tried on the sign-off command's mutated bench built with this
bench (``+test=duplicates +signoff_mutant=N``); the sign-off run below fails
them with the same lines:

.. list-table::
   :header-rows: 1

   * - mutant
     - first failing line
   * - 23, ``cpe_lookup.sv:232``
     - ``cmd_out tag 0x198: capsule 7355 qid 44 cid 0x00c6 (last beat at
       cycle 124219) was sent as a new command, the model expected ...
       outcomes: replay``
   * - 90, ``cpe_cpl_rx.sv:301``
     - ``rsp_out qid 44 cid 0x0347 unexpected response ...; no response
       expected for this queue and CID``, then ``command missing at cmd_out:
       capsule 7627 qid 44 cid 0x0347 ... outcomes: new(way 0)``

``signoff run signoff/fatsia_cpe.toml --only lock,design,bench,coverage,mutants
-j 8`` on commit 6af1699, with the same draw:

.. list-table::
   :header-rows: 1

   * - figure
     - before the phase
     - commit 6af1699
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 16 of 20
     - 17 of 20
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1% (349 of 352)
   * - ``duplicates`` run, simulated and wall time
     - 124 us, 0.62 s
     - 172 us, 0.75 s
   * - twelve runs together, wall time
     - 3.1 s
     - 3.9 s

Runs s6 and s7 (``make signoff`` on clean clones of commits 479887a and
629b4a7) gave the same figures in the whole sign-off run of each revision:
96.7% over all modules and 85.0% in control logic, for the base and for the
late change.

Four survivors remain, all of the kinds above: ``cpe_sweeper.sv:51``,
``cpe_cpl_rx.sv:231``, ``cpe_cap_parser.sv:194`` and ``cpe_regs.sv:126``.
``cpe_tag_table.sv:82`` is proved equivalent and replaced in the draw in
runs s6 to s8. In runs x1 and s9 and in run s9's release run, on another
machine and with the spare cells in the base, the same four survivors stood
and the check left ``cpe_tag_table.sv:82`` as a survivor instead of proving
it equivalent, so control logic reads 16 of 20 (80.0%) there, against the bar
of 14; its answer in the first table stands. Run s10, with the memory clock
gates of release 2.0, drew over the new RTL and left the same five
survivors in each revision: 96.7% over all modules (29 of 30) and 80.0% in
control logic (16 of 20). Runs s11 and s12, on the RTL of the 1 GHz grade,
drew over the changed lines and left the same five survivors, each at its
line in the new files: ``cpe_sweeper.sv:51``, ``cpe_tag_table.sv:90`` (82
before), ``cpe_cpl_rx.sv:234`` (231), ``cpe_cap_parser.sv:200`` (194) and
``cpe_regs.sv:128`` (126), with 96.7% and 80.0% as before; the answers above
stand for each. Run s13, with completions discarded only until ``ENABLE`` is
first set, left the same five, with ``cpe_cpl_rx.sv:235`` and
``cpe_regs.sv:129`` one line further down, at 96.7% and 80.0%. The late change's
bench runs the phase too, in its own ``duplicates`` run (341 us, 1.5 s), and
passes.

The phase places the last command through the count of good completions
since the core reset, so it depends on the pending list taking its places in
turn, as the RTL does. A different order would still pass the phase but
might no longer reach a given place.

The catch of mutant 90 rests on a margin of a few cycles. The epoch edge
comes about 11 cycles after the last response that the bracket certifies as
old-epoch, and the late done writes land 15 to 24 cycles after their
responses, so a shorter completion path would still pass the phase without
reaching the edge. Only the probes' reach lines, in ``make sim``, show that
the done writes crossed it. The phase sets the model's epoch bounds from its
EPOCH reads by writing the model's epoch fields directly.

The phase's EPOCH reads raise ``reg_req`` 4 ns after a register clock edge.
Every other register access raises it at the edge, and the core cycles from
the request to its capture differed between the two simulator builds (about
8 in ``make sim``, about 20 in the sign-off command's bench), which the other
phases do not depend on.
