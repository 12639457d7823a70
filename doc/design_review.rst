Fatsia-CPE design review
========================

The review of the plan worked concrete cases through it (R1 to R12), and a
second round of cases from the plan and the requirements followed (S1 to
S5). The Murphi models of the protocol and the lookup pipeline then found two
more faults (M1 and M2; ``doc/models.rst``). The fix of M2, the late change
and the memory clock gating of release 2.0 had reviews of their own (D1, E1
to E5, G1 to G5), and so had the 1 GHz speed grade of release 3.0 (speed
grade S1 to S5). Each fault below was shown with a
failing case, and each has a fix in the specification or a stated interface
rule, and a test or run that covers it. No requirement was eased. Bench runs
are named by their ``+test=`` value.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The next capsule's SQE halves land in the staging slot of a capsule
       that is still undecided, so a command leaves with another command's
       SQE and every later command is off by one.
     - serious
     - every capsule takes its own slot at a write pointer; a send or skip
       flag is set at the decision; reads pass skipped slots; room for three
       capsules is kept
     - bench ``duplicates``, ``errors``, ``backpressure`` (SQE and tag checked
       at ``cmd_out``); pipeline model
   * - R2
     - A sweeper free read before an allocation is written after it, and
       frees the new entry.
     - serious
     - a sweeper lane cancels its free if an allocation or done write hits
       its address between its read and its write
     - bench ``sweeper``; pipeline model
   * - R3
     - ``done`` is written before the completion record, so a duplicate
       replays the previous occupant's record.
     - serious
     - the record is written when the completion is checked; ``done`` is
       written only after the response has entered the response path and
       the record write has landed
     - bench ``duplicates`` and ``backpressure``; message and pipeline models
   * - R4
     - With both staging halves written in separate cycles, reads match the
       command rate and a backlog after ``cmd_out_ready`` low never drains.
     - serious
     - the low half waits in a register; both halves are written in one
       cycle; reads take two cycles of three
     - bench ``backpressure`` (``cmd_out_ready`` low 30 cycles under full
       input); new-command latency figure
   * - R5
     - Valid bits survive a core reset in SRAM, so commands stay in flight
       forever and sets block.
     - serious
     - all tag macros and context register files are cleared after each core
       reset with both inbound readies low; memory enables are off while
       ``scan_en`` is high
     - bench ``core_reset``; four-state reset simulation
   * - R6
     - With the bank taken from the top set bit, in-order CIDs of one queue
       all land in one bank and the rates fall.
     - serious
     - bank ``set[0]``; ways rotated across the macros of a bank
     - bench ``inorder`` and ``workload`` rate figures
   * - R7
     - Liberty's clock-pin energy comes on top of the specification's macro
       power, and the IR budget does not close.
     - serious
     - macro clock pins ungated; sign-off adds only the shortfall to each
       wide macro
     - sign-off power and IR checks
   * - R8
     - A constant ``retry`` lets synthesis remove the late change's path.
     - minor
     - ``retry`` is written with its real value and counted at each replay
       (``CNT_RETRY_HIT``)
     - bench ``errors`` and ``duplicates`` (counter checked)
   * - R9
     - Floorplan column widths did not match the LEF sizes.
     - minor
     - columns taken from the LEF widths; back-to-back columns abut
     - floorplan check in CI
   * - R10
     - Rows in narrow gaps between macro columns have no M9 strap crossing
       them.
     - minor
     - columns abut; M9 straps are placed by query over every row region
     - sign-off grid check; ``check_power_grid`` in the flow
   * - R11
     - With a long window, a sweep pass longer than an epoch lets stamps wrap
       and aged entries replay again.
     - minor
     - a done hit past the window counts as a miss; ``EPOCH_LEN`` is at least
       4096 cycles, longer than a sweep pass under full load
     - bench ``sweeper`` at the shortest epoch
   * - R12
     - A reset of one domain alone in mid register access must leave the
       handshake recoverable.
     - minor (no fault shown)
     - four-phase level handshake; the interface states each reset's outcome
     - bench ``reg_reset`` and ``core_reset``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A CID reused with another signature takes a second way while the old
       done entry stays valid; a third command equal to the first is then
       replayed and never executed.
     - serious
     - at most one entry per queue and CID: a new command that matches a
       done entry's queue and CID but is not replayed replaces that entry
     - bench ``duplicates`` (three-step case); message model
   * - S2
     - After a core reset alone, the backend's completion for a command sent
       before the reset completes a new command that reuses the tag.
     - serious
     - after a core reset, ``cap_in_ready`` stays low and completions are
       discarded until ``ENABLE`` is first set; firmware drains the backend
       first. Clearing ``ENABLE`` later discards nothing, so commands in
       flight then still complete
     - bench ``core_reset``, whose run ends with the test ``disable_inflight``
   * - S3
     - A stray completion overwrites the stored record before the entry read
       finds it stray, so a later replay returns the stray status.
     - serious
     - the record is written only after the entry read shows the tag in
       flight with no earlier completion pending
     - bench ``errors``
   * - S4
     - A replay that waits for the response path has its done way chosen by
       the next command, whose completion overwrites the record before the
       replay reads it.
     - serious
     - the replay's record read is granted ahead of record writes and always
       lands in the cycle after the decision; the replay then waits in its
       own buffer, whose room is reserved before the decision
     - bench ``backpressure``; pipeline model
   * - S5
     - A queue set-up written in the first cycle after a core reset is
       acknowledged and then erased by the context clear.
     - serious
     - register requests are not served until the clear has finished
     - bench ``core_reset`` (write to the last context address cleared)

Model checking
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A repeated backend completion of command A is checked after A's entry
       has been given to a new command with the same tag; the repeat is
       taken as the new command's completion, and the new command's own
       completion is later dropped as a stray.
     - serious, outside the interface
     - none in the block: the tag carries no generation, so the block cannot
       tell the two apart. The interface requires the backend to return
       exactly one completion per command; a repeat is dropped only while
       its entry is free, done or has a completion pending. This stays a
       stated limit of the interface.
     - message and pipeline models (``messages_late_repeat``,
       ``pipeline_late_repeat`` end in this counterexample); bench
       ``errors`` (stray completion while the entry is done)
   * - M2
     - In the plan as written, the done write of a completion waits behind
       completion entry reads, lookup reads, allocation writes and starved
       sweeper lanes while its response reaches ``rsp_out``; a host that
       reuses the CID at once sees the new command dropped as a CID
       conflict, and a resend is dropped instead of replayed.
     - serious
     - posted entries of the pending list are the queue of done writes, and
       the lookup compares the set's queued writes in stage 1 and takes a
       marked way as done, with the queued retry bit and stamp; an
       allocation of a tag cancels its queued done write; the completion
       input stalls when the list is full, the response never
       (``doc/plan.rst``, Completion path). Holding the response until its
       done write is granted took the duplicate latency to 14 cycles and was
       not kept (``runs/b4_done_write.rst``).
     - pipeline model (fault 2's trace now passes; variants
       ``pipeline_no_done_cancel`` and ``pipeline_forward_allocated`` end in
       their counterexamples); bench: the lookup decision check in every
       run, ``duplicates`` phases ``done_before_response`` and
       ``done_write_queue`` (``runs/b5_done_write_queue.rst``)

Done-write queue
----------------

The change for M2 was reviewed from the specification and the changed
pipeline alone. The review worked the windows between posting, the done
write's grant, the entry register's merge and the lookup's stages, the
allocation over a queued write, the sweeper, core reset, the full list and
the logic depth of the new compare, and found them correct, except:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A repeated completion of A is accepted while A's done write is
       queued and its entry read is held back; a CID reuse B allocates A's
       tag and cancels the queued write; the repeat is then checked against
       B's word, found good, and posted as B's completion. Before the
       change B was dropped as a CID conflict and the repeat counted as a
       stray.
     - moderate, outside the interface
     - none in the block: this is the class of M1, a repeat checked after
       its tag has been given to a new command. The interface requires one
       completion per command, and a repeat's outcome is defined only while
       its entry is free, done or has a completion pending. A bit per
       input-queue slot that marks a slot whose tag is allocated before its
       check would move the boundary to the accepting edge; it was not
       built, since the RTL changes for M2 alone.
     - listed with M1; message and pipeline models
       (``messages_late_repeat``, ``pipeline_late_repeat``)

Late change
-----------

The late change (``doc/interface.rst``, Late change: re-execution) was
reviewed from the specification and the ECO's plan alone (the RTL patch and
the gate-level edit at the decision registers' D pins). The review found the
decision, the counters, back-to-back resends, the decision on a queued done
write, the sweeper, CID reuse, the new-command latency (6 cycles) and the
gate-level plan, reset included, correct, and these faults in the documents:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A resend whose last beat comes after the first execution's response
       has been posted but before ``rsp_out`` accepts it (``rsp_out_ready``
       held low) is re-executed, while the interface said dropped.
     - moderate
     - the interface states the boundary at the posting and leaves the
       outcome free between the posting and the accepting edge
     - patched bench ``reexec`` and ``duplicates`` (``done_write_queue``
       resends of a retry status), whose model allows either outcome there
   * - E2
     - A repeated completion accepted while the entry is done, but checked
       after a resend's re-execution has written the entry, is taken as the
       re-execution's completion, while the interface called it a stray.
     - moderate, outside the interface
     - the interface classifies a completion at its entry check; the class
       is M1's and D1's, and the backend must return one completion per
       command
     - listed with M1
   * - E3
     - A resend after the done entry was evicted by a new command of a full
       set is a new command, not a re-execution.
     - minor
     - the interface limits the re-execution to an entry still in the table
       and lists the evicted case
     - bench ``fullset`` (base rule)
   * - E4
     - The RTL patch applied to the base with an offset of 45 lines.
     - minor
     - the patches were regenerated on the base, and ``make eco-src`` fails
       on any fuzz
     - ``make eco-src``
   * - E5
     - The plan called the completion queue four deep; the RTL has eight
       slots.
     - minor
     - ``doc/plan.rst`` and ``doc/models.rst`` corrected
     -

Memory clock gating
-------------------

The review of the memory clock gating plan (``doc/plan.rst``, Memory clock
gating) worked cases across ordinary operation, resets, mode changes and the
budgets, and found these faults in the plan. Each is covered as the last
column says; the figures are those of the builds and runs named there.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The project's clock gate ``cpe_clk_gate`` is an ICGx1. Alone on a
       memory clock pin (about 26 fF) it gives 188 ps and a 371 ps slew at
       SS, over the 320 ps limit, on all 26 gated nets, and repair does not
       size clock nets; the pins would be clocked 46 to 64 ps later at FF,
       undoing the memories' advance over their registers and bringing back
       the hold buffers of run s2.
     - serious
     - the memory gates are ICGx4 in a wrapper of their own
       (``cpe_mem_clk_gate``); the attach stage refuses a weaker gate, and
       the gate is fed two buffer levels above the nearest leaf, since even
       the ICGx4 is slower than the buffer that it replaces (44.5 against
       39.6 ps at FF, 92.3 against 75.3 ps at SS)
     - sign-off ``electrical`` and ``slack``; the floorplan check's
       ``memory_clock_gates`` item, which names the cell and refuses an
       ICGx2; hold buffers against run s9's 1,643 in
       ``runs/g1_memory_clock_gates.rst`` (1,920 one level above the leaf,
       1,204 two levels above)
   * - G2
     - A timing fallback could break the late change: a registered superset
       taken from the next state of ``alloc_pending`` stays on the base term
       after the metal-only change rewires that register, so a re-executed
       command's allocation write gets no clock edge, the entry stays done
       and its completion is dropped as a stray; a staging gate on the same
       term sends the previous SQE under the new tag.
     - serious
     - every gate's enable is the access term itself, the net that drives
       the macro's chip, read or write enable; no superset was needed
     - the late change's bench with its re-execution tests on the gated
       design (``make eco-sim``), its equivalence, its mutants and its
       sign-off
   * - G3
     - The enable budget started from a figure measured with the memories
       clocked with their registers (150 ps); at the gate's clock pin the
       worst memory input had +42.0 ps (run h2), less the gate's extra enable
       setup: about 30 to 40 ps, with the tag grant, the record read, the
       staging read and the register file read at risk.
     - minor
     - budget restated; repair after the tree treats each enable as a
       gating check; a registered superset of terms that the late change
       leaves alone was held in reserve and not used
     - ``make memory-gate-paths`` (each gate's enable slack at SS, failing
       on a negative one): +169.1 ps at worst, the staging read, in build
       g1c; the run record's worst endpoints
   * - G4
     - The plan's pacing of the sweeper was already in the RTL (each lane
       reads at most once in four cycles), and its tag estimate assumed
       every cycle.
     - minor
     - pacing left as it is; estimate corrected to 38 to 43 mW by Liberty
     - ``scripts/memory_power.py`` on sign-off's instance list: tags 9.10
       mW at 0.436 of the cycles, 29.4 mW in all (run g1a)
   * - G5
     - A power goal of 55 mW would have allowed an IR failure: scaled by
       current, 55 mW and the 64 mW of assumptions give 3.03% against 3%.
     - minor
     - goal of 48 mW by Liberty; the register file column, the hot spot,
       draws no more than before
     - sign-off ``ir`` and ``goals`` of both revisions

Found sound in the same review: each read's data is used in the next cycle,
and a gated clock holds a macro's output as a low chip enable does; the
clears after reset keep their gates open; the register file's separate read
and write gates; staging never reads and writes in one cycle; the gated
clocks rise in the same time step as the registers' in the models and the
zero-delay netlist; the enables are known after reset; resets of either
domain alone; scan shift leaves the contents unchanged; the enables' hold;
the power arithmetic (59.5, 76.0 and 64.0 mW).

Speed grade review (release 3.0)
--------------------------------

The review of the 1 GHz speed grade (``doc/plan.rst``, Speed grade: 1 GHz
core clock) worked cases through the plan against the specification, the
released design's documents, RTL and run s10's paths, in ordinary operation,
at limits and mode changes, and against the budgets. Its findings are
numbered S1 to S5 like the review's own list; they are not the second
round's S1 to S5 above, and are cited as speed grade S1 and so on. The
failing list of run t1 (``runs/t1_failing_list.rst``) decided which classes
the RTL changes address.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An added lookup stage breaks the 3-cycle lookup loop: at one capsule
       every 3 cycles the lookup takes a new read only with no command in
       its stages, so a fourth stage gives one lookup in 4 cycles,
       ``cap_in_ready`` falls and the command interval becomes 4; issuing
       the next read early instead lets a younger command be decided ahead
       of an older one that reads a full set again, and the staging slots,
       assigned in decision order, send the older SQE under the younger tag.
     - serious
     - no stage added: the compare moves into the cycle of the read data.
       Match and signature are compared beside each tag macro on the word
       read (with a write of that cycle merged in); done, retry, expiry and
       age order are formed with the queued done writes of the set in the
       same cycle, using the epoch and window of the next cycle, and are
       registered for the four ways at edge L+3; the way pick and the
       decision stay in cycle L+3, registered at edge L+4. The registered
       entries beside the macros stay for the completion check and the
       sweeper.
     - the workload's command interval (3.000 cycles) and the locked
       bench's ordering checks in every run; the pipeline model run again
       with the ages taken in the cycle of the read data (``make model``)
   * - S2
     - An early staging-read gate enable repeats G2: the late change
       re-executes a done hit with ``retry`` set while its slot is at the
       read pointer; the read term's only earlier form is
       ``decision_send``'s D logic, which the metal-only change rewires, so
       an early copy stays on the base net, the staging macros take no
       edge, and ``cmd_out`` sends the previous SQE under the re-executed
       tag.
     - serious
     - no memory gate enable is computed early: run t1 found none failing
       at 1 GHz, so the enables are unchanged and ``dec_send`` stays the
       last term before the staging gate
     - the late change's re-execution tests on the 1 GHz design
       (``make eco-sim``), its equivalence and its sign-off;
       ``make memory-gate-paths``
   * - S3
     - Registering ``cmd_out_ready`` breaks the handshake: with ready held
       high for two cycles and registered, the head still shows the SQE
       accepted at the first edge during the next cycle, so one command and
       tag are sent twice.
     - serious
     - no ready input is registered. ``cmd_out_ready`` moves only the read
       pointer and the valid flags of a two-entry output stage whose entry
       gates take registered state; ``rsp_out_ready`` selects on the data
       side of a recirculating output register whose gate is enabled by
       registered state. The valid inputs take no holding register either:
       the completion queue's tail slot and the parser's beat register
       take the port in every cycle with ready high, and the valid input
       moves only pointers and flags, so no ready had to be lowered a place
       earlier and no cycle was added.
     - the bench's back-pressure runs (``backpressure``, ``backpressure``
       with seed 2: ready held high and toggled); the failing list's port
       classes in ``make endpoints``
   * - S4
     - The lock states memory power figures that the specification does
       not give: 2.36 and 4.71 mW in place of its 2 and 4 mW.
     - minor
     - not taken as a fault: the specification's figures are for 850 MHz,
       and keeping them at 1 GHz would understate the memories' current in
       the IR drop; the scaled figures can only raise the drop judged. The
       plan and the integration notes state both tables and the scaling.
     - sign-off ``ir`` with 75.42 mW added
   * - S5
     - The IR drop was judged against the whole 3%, not the block's share:
       at 1 GHz the block's VSS drop rises and the chip's own drop rises
       with four engines at 1 GHz.
     - minor
     - the integration notes restate at 1 GHz the block's drop on each
       rail and what it leaves of the chip's budget, beside the 850 MHz
       figures
     - sign-off ``ir`` of both revisions and the integration notes' table

Smaller points taken into the plan: the west inputs feed clock-gate enables
too (``cap_in_valid``, ``rsp_out_ready``) and are treated as the east ones;
the late change's spare gate still comes last before the four rewired D
pins, so the base keeps at least 100 ps there, the event register, the four
registers and the spares beside them share one clock leaf, and the short
event-to-D path's hold is checked at FF in the base; the spare groups beside
those registers carry x4 gates as well as x2; SLVT stood at 3.04% in run s10;
the posting loop is about 740 ps of 965; the constraints' reasons for the
crossing and reset bounds are restated at one core period of 1.000 ns; a
registered memory gate enable would apply ``~scan_en`` after its register
(none is registered); faster flops cut scan-link hold; the register
counters' increments are a likely class; the epoch length is counted in core
cycles, so the reconnect window shortens by 15% at the same setting.
