b4: done write before the response (model fault 2)
===================================================

The pipeline model found that, in the plan as written, a completion's done
write can still be waiting when its response leaves ``rsp_out``
(``doc/models.rst``, Faults found, fault 2). The models' fix holds the
response until the done write has been granted.

Bench before (RTL of commit cb251a5): the reference model counted a command
done only 24 cycles after its response was first shown, so the bench did not
judge this rule. The tolerance was removed: the model now records the edge
that accepts each completion's response at ``rsp_out``, and a capsule whose
last beat is accepted at or after that edge must find the command done, in
every run. A directed phase, ``done_before_response``, was added to the
``duplicates`` run: 120 trials of a command A whose completion is followed by
completions of four other commands on A's tag macro and by capsules whose
allocation writes land on that macro, then a CID reuse with another signature
or a resend of A, with its first beat from the cycle after A's response is
accepted, with ``rsp_out_ready`` high or toggling.

Results of the twelve bench runs:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - commit cb251a5 (done write ahead of entry reads in the tag table)
     - all twelve runs pass; in the new phase the command was done at least
       5 cycles before the response edge (a model that demanded 6 failed,
       560 errors)
   * - cb251a5 with the response held until its done write is granted
     - eleven runs pass; ``duplicates`` fails: duplicate latency 14 cycles
       (limit 13), a replay queued behind a completion response that waited
       for its done write. Workload seeds 1 to 24 gave duplicate latencies of
       10 to 13 and completion intervals of 1.805 to 1.877 cycles.

Decision: the hold was not kept, since it breaks the duplicate latency limit
and the RTL already orders done writes ahead of completion entry reads, which
removes the model's trace. The bench's exact check and the directed phase
stay. Done writes to one macro still queue behind each other and behind
lookup reads, allocation writes and starved sweeper lanes, so the rule rests
on these tests and is not bounded for every traffic: ``signoff/pending``
lists it under ``done_write_bound``.

The checks were seen to fail on a bad input: a copy of the bench that sent
the capsule before A's response reported ``CNT_CID_CONFLICT went from 0 to
48`` and ``CNT_DUP_DROP went from 0 to 48``. The per-trial message for a
command that never left ``cmd_out`` has not been seen to fail.
