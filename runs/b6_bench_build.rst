b6: bench build time
====================

CI took 3,621 s on commit f2d5309, against the 20 minutes that it aims at.
Most of it was the C++ compiler on one function. Verilator inlines the tasks
that a process calls into that process, and the bench called every test from
one ``initial`` block, so each build held a coroutine of about 300,000 lines
(``Vfatsia_cpe_tb_fatsia_cpe_tb__0.cpp``, 23 MB for the late change's bench,
13 MB for the base's). The compiler spent up to 45 minutes on it in ``make sim`` and
again in each sign-off check that builds the bench.

The bench now starts each test in an ``initial`` block of its own, which waits
for the event that the common start-up raises once reset and the block's
initialisation are over; one more block reports an unknown test name. Verilator then
writes 55 C++ files of at most 3.5 MB, which build in parallel. The runs, their
plusargs and their figures are unchanged, and the late change's patch adds
its ``reexec`` block in the same way.

.. list-table::
   :header-rows: 1

   * - step (this machine, other builds beside it)
     - before (commit 55f4589)
     - after (commit 32d8366)
   * - ``make sim``, build and 12 runs
     - 563 s
     - 71 s
   * - ``make eco-sim``, build and 13 runs
     - 2,689 s
     - 286 s
   * - ``make signoff-function`` (lock, design, bench, coverage, mutants)
     - 1,370 s (bench 680 s)
     - 269 s (bench 89 s)
   * - ``make eco-signoff-function`` (lock, design, bench)
     - 2,737 s
     - 306 s

Both versions gave the same figures (command interval 3.000 cycles,
completion interval 1.84, 30,798 cycles in the workload, new-command latency
6, duplicate latency 10) and the same mutant result (28 of 30, 16 of 20 in
control). ``make sim-4state`` passes all 12 runs with the new start-up.

With the three lanes of ``.ci/run`` side by side, a dry run with an empty
``HOME`` on a clean clone of commit cf04a6a passed its 9 steps in 295 s
(``signoff-function`` 253 s; ``eco-signoff-function`` 284 s, ``xcheck`` 2 s,
``sim-4state`` 9 s; ``place`` 63 s, ``check-floorplan`` 3 s, ``equiv`` 13 s,
``early`` 128 s, ``vt-share-placed`` 1 s), against 3,621 s for CI on commit
f2d5309.

The phase at a window of one epoch (commit 6af1699) lengthens the
``duplicates`` run, most of all in the late change's bench. A dry run of the
same kind on commit bc19829 passed its 9 steps in 354 s
(``signoff-function`` 223 s; ``eco-signoff-function`` 345 s, ``xcheck`` 1 s,
``sim-4state`` 8 s; ``place`` 46 s, ``check-floorplan`` 2 s, ``equiv`` 9 s,
``early`` 101 s, ``vt-share-placed`` 1 s), with the machine's ``FLOW_HOME``,
``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` in the environment. Without
``FLOW_HOME`` the synthesis step finds no Liberty and the five steps of the
flow lane fail.

With the bench's repeated steps written once (run record b7), a dry run of
the same kind on commit 20721e5 passed its 9 steps in 402 s
(``signoff-function`` 247 s; ``eco-signoff-function`` 394 s, ``xcheck`` 1 s,
``sim-4state`` 7 s; ``place`` 54 s, ``check-floorplan`` 2 s, ``equiv`` 10 s,
``early`` 105 s, ``vt-share-placed`` 1 s). The late change's bench check
took 393 s of its lane, against about 340 s before; whether the build or the
runs grew was not measured.

A dry run of the same kind on commit 19a3544 (release 1.0.3, whose late
change's mutant check is not part of CI) passed its 9 steps in 454 s
(``signoff-function`` 278 s; ``eco-signoff-function`` 444 s, ``xcheck`` 1 s,
``sim-4state`` 9 s; ``place`` 64 s, ``check-floorplan`` 3 s, ``equiv`` 13 s,
``early`` 113 s, ``vt-share-placed`` 0 s). The bench and the CI steps did not
change since commit 20721e5, and the cause of the 52 s more was not
looked into.

A dry run of the same kind on commit 5033511 (release 2.0 with the memory
clock gates, and the repeats of its flow and timer scripts removed) passed
its 9 steps in 463 s (``signoff-function`` 324 s; ``eco-signoff-function``
455 s, ``xcheck`` 0 s, ``sim-4state`` 8 s; ``place`` 77 s,
``check-floorplan`` 3 s, ``equiv`` 16 s, ``early`` 149 s, ``vt-share-placed``
1 s), while no other run was on the machine. The late change's bench check
still sets the time; why each lane took longer than on commit 19a3544 was not
looked into.

A dry run of the same kind on commit 67ee713 (release 3.0's design at the
1 GHz core clock) passed its 9 steps in 549 s (``signoff-function`` 380 s;
``eco-signoff-function`` 537 s, ``xcheck`` 1 s, ``sim-4state`` 10 s;
``place`` 109 s, ``check-floorplan`` 3 s, ``equiv`` 17 s, ``early`` 176 s,
``vt-share-placed`` 2 s), while ``make release`` of run s12 ran beside it on
the same machine, so the times are longer than the steps alone would take.

On commit ad8a692, the last of release 3.0 (its changes since 67ee713 are
records, documents and a report script that CI does not run), a dry run of
the same kind passed its 9 steps in 368 s with no other run on the machine
(``signoff-function`` 239 s; ``eco-signoff-function`` 361 s, ``xcheck`` 1 s,
``sim-4state`` 6 s; ``place`` 51 s, ``check-floorplan`` 2 s, ``equiv`` 7 s,
``early`` 103 s, ``vt-share-placed`` 0 s).

On commit 888a877 (release 3.1's sources and records), a dry run of the same
kind passed its 9 steps in 823 s, with the late change's ``make release`` of
run s13 running beside it (``signoff-function`` 548 s;
``eco-signoff-function`` 800 s, ``xcheck`` 1 s, ``sim-4state`` 21 s;
``place`` 190 s, ``check-floorplan`` 6 s, ``equiv`` 26 s, ``early`` 271 s,
``vt-share-placed`` 2 s). The ``core_reset`` run is longer by the test that
it now ends with.

On commit 1797ed5, the last of release 3.1, a dry run with nothing else on
the machine passed its 9 steps in 738 s (``signoff-function`` 531 s;
``eco-signoff-function`` 720 s, ``xcheck`` 2 s, ``sim-4state`` 15 s;
``place`` 144 s, ``check-floorplan`` 5 s, ``equiv`` 18 s, ``early`` 280 s,
``vt-share-placed`` 2 s), against 368 s on ad8a692; the rise was not traced
step by step.
