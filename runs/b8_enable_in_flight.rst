b8: ENABLE cleared with commands in flight
=========================================

The completion receiver took a completion into its queue only while
``CTRL.ENABLE`` was high and dropped the rest without reading or writing the
entry. Commands in flight when firmware cleared ``ENABLE`` so stayed in flight
until a core reset. Since commit dc9db1c completions are discarded only from a
core reset until ``ENABLE`` is first set after it (``cfg_enabled_since_reset``
in ``cpe_regs``), and the reference model follows the same rule.

The test ``disable_inflight`` sends four commands of set 0x029 (queue 231 CID
0x0391, queue 6 CID 0x0482, queue 195 CID 0x06FE, queue 115 CID 0x09D3) and
holds their completions at the backend, writes ``CTRL`` = 0, returns the four
completions (success, an error with Do Not Retry clear, one with it set, one
with it clear), writes ``CTRL`` = 1, then resends queue 231 CID 0x0391 with
the same SQE, sends queue 29 CID 0x0B8C of the same set and ten commands of
other sets. Every output is compared with the reference model, the counters
are read at each step, and each wait is bounded (1,000 cycles for the
responses, 2,000 for the replay, 3,000 for the commands). Sign-off's bench
takes twelve runs at most and both design descriptions list twelve, so the
test runs at the end of the ``core_reset`` run, from the engine as the last
core reset of that run left it; ``+test=disable_inflight`` runs it alone.

Runs, Verilator, ``+probes +period_ns=1.0``, bench of commit dc9db1c:

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - result
   * - commit 316402d (before the repair)
     - ``+test=core_reset``
     - ``BENCH FAIL (16 errors)``: no response for any of the four
       completions, ``CNT_CPL_DISCARD`` 4, the resend not replayed within
       2,000 cycles and counted in ``CNT_DUP_DROP``, queue 29 CID 0x0B8C
       waiting for the full set (``CNT_SET_FULL`` 1) with ``cap_in_ready``
       low and 3 of the 10 later capsules accepted, none of them sent within
       3,000 cycles, ``CNT_CMD_SENT`` 0 against 11
   * - commit dc9db1c
     - every run of ``make sim`` (12)
     - all ``BENCH PASS``
   * - commit dc9db1c
     - every run of ``make sim-4state`` (12)
     - all ``BENCH PASS``

In the passing ``core_reset`` run the four completions were accepted with
``ENABLE`` low in cycles 34380 to 34383 and their responses accepted at
``rsp_out`` in cycles 34389 to 34392; the resend's last beat came in cycle
35992 and its replay at ``rsp_out`` in cycle 36002 (10 cycles); queue 29 CID
0x0B8C's last beat came in cycle 36007 and it left ``cmd_out`` in cycle 36013
(6 cycles) in way 0, the done way of tag 0x029. The late change's bench, which
is this bench with ``eco/tb.patch`` applied (the patch applies with line
offsets only), ran ``+test=disable_inflight`` alone to ``BENCH PASS`` with the
same latencies; its twelve runs are in the sign-off runs of the release.

The existing ``core_reset`` steps still return a completion after a core reset
and before ``ENABLE`` is set and expect it discarded; with the clear of
``cfg_enabled_since_reset`` at the core reset removed from a copy of the RTL,
that step failed (``CNT_CPL_DISCARD`` read 0, expected 1). No test covers the
statement that a register-port reset alone leaves the state unchanged.
