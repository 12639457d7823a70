e2: mutants of the late change
==============================

The sign-off command draws 50 mutants over the whole RTL of the revision. In
run s7 none of them fell on the changed replay term, the ``CNT_RETRY_HIT``
pulse or the ``retry`` bit that feeds both, so the command's ``mutants``
check says nothing about how well the bench covers the change. The
revision's bench gained tests for such mutants in commit 4643107 (window 0,
digest errors behind re-executions, bursts of retry statuses on one tag
macro with their done writes queued), but the mutants themselves were not
kept in the repository.

``make eco-mutants`` now builds the revision's bench, with the probes, on
each of the 18 mutants in ``tests/cases/eco_mutants.toml`` and runs all 13
runs of ``make eco-sim`` on it. A mutant replaces one line of a copy of the
patched sources, and the check fails when the line is not found exactly
once. The builds are compiled without C++ optimization, which takes a build
from about four minutes to under one; the runs then take about half a
minute together. The unmutated bench must pass every run first.

Result on commit f74626e (14 minutes with four builds side by side, the
reference bench's build included), and the same verdict and first failure
for every mutant in run s8 (``make signoff`` on a clean clone of commit
8dec562, three builds side by side):

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - first failure
   * - ``replay_retry_dropped`` (the base's term)
     - caught by 9 runs
     - ``rsp_out qid 86 cid 0x0064 unexpected response``
   * - ``replay_retry_inverted``
     - caught by 10 runs
     - ``capsule 726 ... was sent as a new command``
   * - ``replay_retry_stuck_0``
     - caught by 10 runs
     - the same
   * - ``count_valid_stuck_1``
     - caught by 9 runs
     - ``CNT_RETRY_HIT read 75, expected 46``
   * - ``count_error_stuck_1``
     - caught by ``duplicates``, ``reexec``
     - ``digest errors behind re-executions: CNT_RETRY_HIT went up by 31,
       expected 16``
   * - ``count_hit_stuck_1``
     - survives, as listed
     - ``hit_done`` is low whenever ``hit`` is, so the term changes no value
   * - ``count_done_stuck_1``
     - survives, as listed
     - only the done write sets ``retry``, together with ``done``; the
       allocation, the sweeper's free and the table clear write it low
   * - ``count_same_sig_stuck_1``
     - caught by 5 runs
     - ``CNT_RETRY_HIT read 156, expected 46``
   * - ``count_expired_stuck_1``
     - caught by ``duplicates``, ``sweeper``, ``reexec``
     - ``resends with a window of 0: CNT_RETRY_HIT went up by 4, expected 0``
   * - ``count_retry_stuck_1``
     - caught by 9 runs
     - ``CNT_RETRY_HIT read 386, expected 46``
   * - ``count_stuck_0``
     - caught by 9 runs
     - ``CNT_RETRY_HIT read 0, expected 46``
   * - ``hit_retry_stuck_1``
     - caught by 10 runs
     - ``capsule 726 ... was sent as a new command``
   * - ``slot_retry_unforwarded``
     - caught by ``duplicates``, ``reexec``
     - ``rsp_out qid 42 cid 0x0614 unexpected response``
   * - ``forward_retry_stuck_0``
     - caught by ``duplicates``, ``sweeper``, ``reexec``
     - the same
   * - ``queued_retry_stuck_1``
     - caught by ``duplicates``, ``sweeper``, ``reexec``
     - ``capsule 16 qid 2 cid 0x0009 ... was sent as a new command``
   * - ``status_dnr_ignored``
     - caught by 10 runs
     - ``capsule 1454 qid 13 cid 0x0088 ... was sent as a new command``
   * - ``status_error_ignored``
     - caught by 10 runs
     - ``capsule 726 ... was sent as a new command``
   * - ``pending_retry_stuck_0``
     - caught by 9 runs
     - ``rsp_out qid 86 cid 0x0064 unexpected response``

16 of 18 are caught. The two survivors are answered by reasoning over the
RTL, not by a proof: the first term is redundant in the expression itself,
and the second rests on every write of the tag table, which was read in full
(``cpe_tag_table``, ``cpe_cpl_rx``, ``cpe_lookup``). The forwarded
``retry`` of a queued done write comes with its ``done``, so it keeps the
same rule.

``make eco-mutants-bad`` runs the check on ``tests/cases/eco_mutants_bad.toml``
and expects it to fail on each entry: a line that the sources lack, an entry
without its change, and the first survivor above with no reason given
(``MUTANTS FAIL: 3 of 3 entries not met``). Both targets are part of the
revision's own checks in ``make signoff``.
