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
