Runs
====

One row for each flow run, newest last. Slack is at the slow corner in the
``func`` mode; before the clock tree it is taken with ideal clocks. Area is
the synthesized cell area including 21,089 um2 of macros. A record of each
run that decided something follows the table, in its own file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - p1
     - a8a0562
     - global placement, trial global route
     - -69.4
     - -69.4
     - not timed
     - 0.0996 (placement); 28 gcell edges over on M6 (trial route)
     - not routed
     - 25,533
     - ``p1_digest_adders.rst``
   * - p2
     - ec15f67
     - global placement, trial global route
     - +103.8
     - 0
     - not timed
     - 0.099 (placement); 3 gcell edges over, with free tracks (trial route)
     - not routed
     - 25,697
     - ``p1_digest_adders.rst``
   * - r1a to r1f
     - 5be495d (the grid as it stood at each step; r1f is the commit)
     - GDS, ``signoff --only power,ir`` (r1b: also structure, electrical,
       slack)
     - r1b: +66.2 (sign-off, SS)
     - 0
     - r1b: +13.2 (sign-off, FF)
     - 0 (detailed route)
     - 0 (146 in r1a, removed in r1b)
     - 25,950
     - ``r1_power_grid.rst``
   * - s1
     - ead4281
     - GDS, the whole sign-off run (``--record``)
     - +87.4 (sign-off, SS); +83.2 in the flow's report
     - 0
     - +11.7 (sign-off, FF); +12.8 in the flow's report
     - 0 (detailed route; 31 gcell edges over in the last global route
       pass, with free tracks)
     - 0
     - 25,950 (28,532 placed and routed, 57%)
     - ``s1_signoff.txt``, ``signoff.csv``
   * - s2
     - 46c4af0
     - ``make signoff``: clean build to GDS, the whole sign-off run, the
       own checks
     - +87.4 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF)
     - 0 (detailed route)
     - 0
     - 25,950 (28,532 placed and routed, 57%)
     - ``s2_signoff.txt``; ``record`` within 2% of s1
   * - e1
     - ba669df
     - ECO on the s2 database: gates, incremental route, fill, GDS;
       ``signoff --only lock,frozen,timing,routing,placement``
     - +87.4 (sign-off, SS); +82.5 through the new gates on the flow's
       extraction
     - 0
     - +11.7 (sign-off, FF); +68.0 through the new gates
     - 0 (detailed route)
     - 0
     - 25,950 (base); the 4 new gates add 0.31 um2
     - ``e1_eco.rst``
   * - h1 to h3
     - 6c1fcf6, 7814b47 (h3), on the RTL of s2
     - GDS; h3 also ``signoff --only timing``
     - h3: +92.8 (sign-off, SS); +89.1 in the flow's report
     - 0
     - h3: +11.1 (sign-off, FF)
     - 0 (detailed route; 32 gcell edges over in the last global route
       pass, with free tracks)
     - 0
     - 25,950; 41,576 placed cells in h3, 1,784 of them hold buffers
     - ``h1_hold_buffers.rst``
   * - s3
     - d73991f (the done-write queue, e44f007)
     - GDS, the whole sign-off run (``--record``, not committed)
     - +128.2 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0 (detailed route)
     - 0
     - 26,030 (34,022 cells); 42,649 placed cells, 1,650 of them hold
       buffers
     - ``s3_signoff.txt``
   * - s4
     - 99729dc
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone: both
       revisions to GDS, the whole sign-off run of each, every own check,
       the hand-off views; both ended in ``SIGNOFF PASS`` (the late
       change's run finished after the first record of s4)
     - base +128.2, late change +89.3 (sign-off, SS)
     - 0
     - base +8.2, late change +8.2 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 26,030 (34,022 cells); 42,649 placed cells in the base, 4 more in
       the late change
     - ``s4_release.txt``, ``signoff.csv``
   * - s5
     - f0b80a9 (the bench with a process for each test, 32d8366)
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone: both
       revisions to GDS, the whole sign-off run of each, every own check,
       the hand-off views, in 53 minutes; both ended in ``SIGNOFF PASS``,
       and ``make release`` on the same build (``signoff run --release``,
       figures compared with the record) ended in ``SIGNOFF PASS`` on both
     - base +128.2, late change +89.3 (sign-off, SS)
     - 0
     - base +8.2, late change +8.2 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 26,030 (34,022 cells); 42,649 placed cells in the base, 4 more in
       the late change; the layout and every recorded figure equal run s4's
     - ``s5_release.txt``, ``signoff.csv``
   * - s6
     - 479887a (the bench's phase at a window of one epoch, 6af1699)
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone: both
       revisions to GDS, the whole sign-off run of each, every own check,
       the hand-off views, in 53 minutes; both ended in ``SIGNOFF PASS``,
       and ``make release`` on the same build ended in ``SIGNOFF PASS`` on
       both
     - base +128.2, late change +89.3 (sign-off, SS)
     - 0
     - base +8.2, late change +8.2 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 26,030 (34,022 cells); 42,649 placed cells in the base, 4 more in
       the late change; the layout and every recorded figure equal run s5's,
       mutants 96.7% and 85.0% in control against 93.3% and 80.0%
     - ``s6_release.txt``, ``signoff.csv``
   * - s7
     - 629b4a7 (the bench's repeated steps written once, 91d121a to 12f5f27)
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone: both
       revisions to GDS, the whole sign-off run of each, every own check,
       the hand-off views, in 50 minutes; both ended in ``SIGNOFF PASS``,
       and ``make release`` on the same build ended in ``SIGNOFF PASS`` on
       both
     - base +128.2, late change +89.3 (sign-off, SS)
     - 0
     - base +8.2, late change +8.2 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 26,030 (34,022 cells); 42,649 placed cells in the base, 4 more in
       the late change; the layout picture and every recorded figure equal
       run s6's
     - ``s7_release.txt``, ``signoff.csv``
   * - s8
     - 8dec562 (the late change's mutant check, f74626e and 8dec562)
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone: both
       revisions to GDS, the whole sign-off run of each, every own check
       with the late change's 18 mutants, the hand-off views, in 56
       minutes; both ended in ``SIGNOFF PASS``, and ``make release`` on the
       same build ended in ``SIGNOFF PASS`` on both
     - base +128.2, late change +89.3 (sign-off, SS)
     - 0
     - base +8.2, late change +8.2 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 26,030 (34,022 cells); the routed DEF and layout picture of the base
       are the same files as in run s7, and every recorded figure equals
       run s7's
     - ``s8_release.txt``, ``signoff.csv``, ``e2_eco_mutants.rst``
   * - x1
     - working tree of 8ecfd62 with the flow and configurations of 3b56fcb
     - trial ``make signoff``: the base with 51 spare groups and the late
       change on four of them in metal alone, both to GDS; both ended in
       ``SIGNOFF PASS`` and every own check passed, in 70 minutes beside
       other work
     - base +133.2, late change +91.4 (sign-off, SS)
     - 0
     - base +9.8, late change +9.8 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 26,030 (34,022 cells); 42,620 placed cells, 612 of them spares
     - ``e3_spare_cells.rst``
   * - s9
     - 86f2269 (spare cells 8ecfd62, metal-only ECO 3b56fcb)
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone: both
       revisions to GDS, the whole sign-off run of each, every own check,
       the hand-off views, in 67 minutes beside other work; both ended in
       ``SIGNOFF PASS``, and ``make release`` on the same build ended in
       ``SIGNOFF PASS`` on both, ``record`` among the checks
     - base +133.2, late change +91.4 (sign-off, SS)
     - 0
     - base +9.8, late change +9.8 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 26,030 (34,022 cells); 42,620 placed cells in both revisions, 612 of
       them spares, 4 of those in use in the late change; every figure
       equals run x1's
     - ``s9_release.txt``, ``signoff.csv``, ``e3_spare_cells.rst``
   * - g1a
     - working tree of f5d5f89 with ``MACRO_CLOCK_ADVANCE = 1``
     - ``make gds``; sign-off timing and power checks alone
     - +147.5 (sign-off, SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0 (detailed route)
     - not run
     - 1,920 hold buffers; 29.42 mW by Liberty
     - ``g1_memory_clock_gates.rst``
   * - g1b
     - as g1a with the LVT gate
     - ``make gds``
     - +79.4 (flow's final report)
     - 0
     - not taken at sign-off
     - 0 (detailed route)
     - not run
     - 1,638 hold buffers
     - ``g1_memory_clock_gates.rst``
   * - g1c
     - working tree of f5d5f89
     - ``make gds``; sign-off power, ir and goals checks alone
     - +145.0 (flow's final report)
     - 0
     - not taken at sign-off
     - 0 (detailed route)
     - not run
     - 1,204 hold buffers; 29.26 mW by Liberty, drop 1.40%
     - ``g1_memory_clock_gates.rst``
   * - s10
     - 5759ece (memory clock gates fc780f1, flow f5d5f89)
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone: both
       revisions to GDS, the whole sign-off run of each, every own check,
       the hand-off views, in 65 minutes; both ended in ``SIGNOFF PASS``,
       and ``make release`` on the same build ended in ``SIGNOFF PASS`` on
       both, ``record`` among the checks
     - base +140.8, late change +52.2 (sign-off, SS)
     - 0
     - base +10.2, late change +10.2 (sign-off, FF)
     - 0 (detailed route, both)
     - 0 (both)
     - 42,968 placed cells in both revisions, 636 of them spares, 1,204
       hold buffers; 29.26 mW by Liberty on the base, 29.33 mW on the late
       change
     - ``s10_release.txt``, ``signoff.csv``, ``g2_gated_base.rst``
   * - r1
     - da88928 (release 1.1)
     - ``make gds`` and ``make eco`` with four threads on a clean clone, in
       4.1 minutes, to show that release 1.1 stays buildable
     - not taken
     - not taken
     - not taken
     - 0 (detailed route, both)
     - not run
     - routed DEFs of both revisions equal run s9's byte for byte
     - the README's status
   * - v1
     - 5033511 (the repeats of the memory clock gating removed)
     - ``make gds`` and ``make eco`` with eight threads on the refactored
       scripts; ``make memory-gate-paths``, ``port-skew``, ``eco-paths`` and
       the failing cases of the first two
     - base +169.1 at the worst gate enable, late change +39.1 through the
       spares (the project's timer, SS)
     - 0
     - memory inputs +15.8 (FF)
     - 0 (detailed route, both)
     - not run
     - routed DEFs and final netlists of both revisions equal run s10's byte
       for byte; the GDS differs only in the time stamps of its library and
       cell headers (1 and 266 records)
     - the README's status; commit 5033511
   * - t1
     - 5759ece's routed layouts (run s10), timed with the constraints of the
       commit that adds this row
     - routed (no new layout); ``scripts/timing_endpoints.tcl`` at a core
       clock of 1000 ps, SS setup and FF hold, each revision alone
     - base -32.3 (23 endpoints), late change -123.8 (28 endpoints)
     - not summed
     - +5.9 (FF, 3 endpoints below +10)
     - 0 (run s10)
     - 0 (run s10)
     - as run s10
     - ``t1_failing_list.rst``
   * - u1
     - 1682eea (the RTL of the 1 GHz grade), the flow of release 2.0
     - GDS and the late change
     - +33.5 (final, flow extraction)
     - 0 (final)
     - +15.0 (global route)
     - not recorded
     - 0 (router)
     - not recorded
     - ``u1_speed_grade_layouts.rst``
   * - u2
     - the late change's registers side by side, one leaf, x4 spares
     - GDS and the late change
     - +35.3
     - 0 (final)
     - +15.0 (global route)
     - not recorded
     - 0 (router)
     - not recorded
     - ``u1_speed_grade_layouts.rst``
   * - u3
     - with ``cnt_retry_hit`` in the group, spares taken beside the
       registers
     - GDS and the late change
     - +31.8
     - 0 (final)
     - +15.0 (global route)
     - not recorded
     - 0 (router)
     - not recorded
     - ``u1_speed_grade_layouts.rst``
   * - u4
     - threshold-voltage swaps first after the tree (the flow of the
       commit that adds ``u1_speed_grade_layouts.rst``)
     - GDS and the late change
     - +33.0 (own report +8.9 at a port input)
     - 0 (final)
     - +15.0 (global route); 1,646 hold buffers
     - not recorded
     - 0 (router)
     - not recorded
     - ``u1_speed_grade_layouts.rst``
   * - u5
     - u4 with copies of the ready registers for the gates (not kept)
     - GDS
     - +21.2
     - 0 (final)
     - +15.0 (global route); port skew 60.1 ps, over 50
     - not recorded
     - 0 (router)
     - not recorded
     - ``u1_speed_grade_layouts.rst``
   * - s11
     - b8cd48d
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone
     - +39.0 (base, sign-off)
     - 0
     - +4.3 (FF)
     - not recorded
     - 0
     - 7,063 (cell area)
     - commit 67ee713's message: the base passed, the late change failed
       ``frozen`` on release 2.0's spare names; stopped
   * - s12
     - 67ee713
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone, then
       ``make release``
     - +39.0 (base), +39.2 (late change)
     - 0
     - +4.3 (FF)
     - not recorded
     - 0
     - 7,063 (cell area)
     - ``s12_speed_grade.rst``, ``s12_release.txt``
   * - w1
     - b353c2a's sources (``make gds`` and ``make eco`` before the commit,
       8 threads)
     - GDS and the late change; sign-off ``slack``, ``electrical`` and the
       late change's ``slack``, ``frozen``
     - +27.3 (base), +27.3 (late change)
     - 0
     - +7.4 (FF); 2,294 hold buffers, 545 of them on ``cmd_out`` outputs
     - not recorded
     - 0 (router)
     - not recorded
     - ``s13_enable_and_derate.rst``
   * - w2
     - b353c2a with release 3.0's constraints (no derate on the memories'
       checks), 4 threads, so not comparable by cell
     - GDS
     - not timed
     - not timed
     - 3,102 hold buffers, 626 on ``cmd_out`` and ``rsp_out`` outputs
     - not recorded
     - not recorded
     - not recorded
     - ``s13_enable_and_derate.rst``
   * - w3
     - release 3.0's RTL (316402d) with b353c2a's constraints, 8 threads
     - GDS
     - not timed
     - not timed
     - 2,390 hold buffers, 362 on ``cmd_out`` and ``rsp_out`` outputs
     - not recorded
     - not recorded
     - not recorded
     - ``s13_enable_and_derate.rst``
   * - s13
     - b353c2a
     - ``make signoff SIGNOFF_RECORD=--record`` on a clean clone, then
       ``make release``
     - +27.3 (base), +27.3 (late change)
     - 0
     - +7.4 (FF); 2,294 hold buffers
     - not recorded
     - 0
     - 7,241 (cell area)
     - ``s13_enable_and_derate.rst``, ``s13_release.txt``

Bench runs that changed the RTL, the interface or the bench are recorded too:
``b1_completion_rate.rst``, ``b2_reset_latency.rst``, ``b3_mutants.rst``,
``b4_done_write.rst``, ``b5_done_write_queue.rst``, ``b6_bench_build.rst``,
``b7_bench_steps.rst`` and ``b8_enable_in_flight.rst``. The late change's own mutants are recorded in
``e2_eco_mutants.rst``, the spare cells and the metal-only late change in
``e3_spare_cells.rst``, and the memory clock gates in
``g1_memory_clock_gates.rst`` and ``g2_gated_base.rst``. The 1 GHz speed grade's
failing list, every endpoint of run s10's layouts below the stated slack at 1000 ps, is
``t1_failing_list.rst``, its layouts ``u1_speed_grade_layouts.rst`` and the signed-off base against run s10 ``s12_speed_grade.rst``.
