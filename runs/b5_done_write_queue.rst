b5: done writes queued and compared by the lookup
=================================================

The rule that a command is done from the edge that accepts its response held
only for the traffic that the bench sent (``runs/b4_done_write.rst``): done
writes to one tag macro queue behind each other, lookup reads, allocation
writes and starved sweeper lanes. The RTL now keeps the posted entries of the
completion pending list as the queue of done writes, the lookup compares the
set's queued writes in stage 1 and takes a marked way as done with the
queued retry bit and stamp, an allocation of a tag cancels its queued write,
and ``cpl_in_ready`` falls when the list is full (``doc/plan.rst``,
Completion path).

Two checks were added to the bench. Probes bound to the lookup's decision
outputs and to the tag macros' ports (``tb/cpe_lookup_probe.sv``,
``tb/cpe_macro_probe.sv``) let every run judge each lookup decision against
its command's response edge: a decision at or after that edge that drops the
capsule or counts a CID conflict fails the run. The sign-off command's bench
may not reach inside the design, so the probes run in ``make sim`` and
``make sim-4state`` only, not in the sign-off bench and not in CI's
``signoff-function``; ``sim-4state`` is in CI. The ``duplicates`` run gained
the phase ``done_write_queue``: 32 bursts of 16 completions on one tag macro,
capsules of that bank back to back, ``rsp_out_ready`` high, toggling or held
low for 120 cycles, and a resend or CID reuse of each command from four
edges before to several after its response edge.

Before and after (``make sim``, Verilator, 12 runs):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - the RTL of run s2 (commit 3d142ae)
     - 10 runs pass; ``duplicates`` fails with 13 errors and ``sweeper`` with
       2, for example ``lookup found a done command in flight: capsule qid 42
       cid 0x0501, last beat at edge 89071, decided at edge 89075 as a
       duplicate in flight ... response accepted at rsp_out at edge 89067, 8
       edges before the decision; done write not yet at the tag macro``
   * - commit e44f007 and later (queue and compare)
     - all 12 runs pass; ``done_write_queue: 512 trials, 0 failed``;
       ``lookup decision check: 7261 decisions, 1713 taken at or after the
       edge that accepted their command's response (93 within 3 edges of
       it), 0 found the command in flight``

The deepest queueing that the phase produced at one tag macro's port: 11
done writes outstanding, 6 still waiting at the edge that accepted their
response, one landing 13 cycles after its response; ``cpl_in_ready`` was low
with a completion offered in 3,618 cycles. The bench figures are unchanged:
command interval 3.000, completion interval 1.84, new latency 6, duplicate
latency 10 in the workload and 11 at worst. The pipeline model with the
queue passes the four-other-reads run that gave fault 2 (5,235,332 states,
250 s at four threads), and the variants without the cancel or with the
compare on allocated ways end in their counterexamples (``doc/models.rst``).

In the four-state simulator the bench draws its random numbers in another
order, and two searches for commands on one tag macro came up short (14 of
16); the searches now go round the CIDs and on to the next macro, and a
burst may hold twelve or more commands. The phase's figure of a done write
landing 511 cycles after its response in that simulator counts, by its
matching rule, a later command's done write on a tag whose queued write was
cancelled; it is a weakness of the measurement, not a late write.

The base bench now takes a done write that an allocation cancels out of the
awaited list (commit 672d623), as the late change's bench already did, so the
next done write on that tag is matched to its own command. The longest wait
that ``done_write_queue`` reports falls to 16 cycles in both simulators, where
at commit 23917de the same run gave 328 cycles in Verilator and 511 in the
four-state simulator. The ``duplicates`` run counts one cancelled done write
in Verilator and two in the four-state simulator.

Not covered: the lookup decision check does not run in the sign-off bench,
in gate-level runs or in mutants. The review of the change found one fault
outside the interface (``doc/design_review.rst``, D1).
