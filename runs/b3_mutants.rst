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
(as for ``cpe_cpl_rx.sv:209`` above). Two are in the queue itself and have no
test yet:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - why no run sees it
   * - ``cpe_lookup.sv:232``, queue slot 2 of way 0 left out of the
       forwarded stamp, bit 1
     - a lookup that takes way 0 as done from slot 2 of the queue sees its
       stamp with bit 1 cleared, so the entry looks up to two epochs older
     - the phases that resend while done writes are queued keep the window
       at 8 epochs, where two epochs more never cross it; a phase with a
       window of one or two epochs would
   * - ``cpe_cpl_rx.sv:301``, stamp captured in every cycle
     - each pending entry's stamp follows the current epoch, so a done write
       that waits across an epoch boundary stores the later epoch and the
       entry expires one epoch late
     - only a resend in the one epoch after the true expiry, of a command
       whose done write waited across a boundary, shows it; no run aims at
       that epoch

A phase at a window of two epochs was tried after the done-write bursts
(24 more bursts with ``rsp_out_ready`` held low, so that the resends meet
queued done writes). It failed a hand-made copy of the RTL whose forwarded
stamps are all zero, with 21 errors such as ``cmd_out tag 0x120: capsule
7329 qid 42 cid 0x126e ... was sent as a new command, the model expected
... outcomes: replay``. But on the unchanged RTL it ran short of commands
for one tag macro (``only 2 of 16 commands found for tag macro 2``), because
the bench's search takes only sets whose way it can predict, and entries
close to a two-epoch window are not. It was not kept, so the two survivors
above stand.
