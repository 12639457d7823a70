b7: the bench's repeated steps
==============================

A listing of repeated code in ``tb/`` found the directed tests writing the
same steps again in each task: queue set-up, the shortest epoch with its
phase, the knobs of a directed phase, the counter reads and their checks,
the commands sent on one tag macro and their wait at ``cmd_out``, the
send-and-expect step, and the process that starts each test. Commits
91d121a, 88fd198 and 12f5f27 put each of these in one task, function or
macro, and the reference model's world filters and denial steps in one
each. The late change's bench patch was written again over the new bench
and uses the same tasks.

The simulation had to stay exactly as it was, so that every figure and
every mutant verdict of run s6 still holds. No call that draws a random
number moved against another, and no check or error text changed. Every
run was compared before and after:

.. list-table::
   :header-rows: 1

   * - comparison
     - runs
     - result
   * - log of every run of ``make sim``
     - 12
     - identical except the simulator's closing report (the source line of
       ``$finish``, wall time, memory)
   * - log of every run of the late change's bench (``make eco-sim``)
     - 13
     - the same
   * - a hash of every port at every edge of ``clk`` and ``reg_clk``, with
       every reset and register pin change and its time
     - 25 (both benches)
     - identical
   * - the late change's bench on the base RTL (its failing case)
     - 1
     - identical, still ``BENCH FAIL`` with the same 46 errors
   * - ``make sim-4state``
     - 12
     - every run passes, logs byte-identical

The port hashes came from a probe built for this comparison and not
committed. ``signoff run --only lock,design,bench,coverage,mutants`` on the
new bench gave the verdicts of run s6: bench 16 of 16, lines 100%, branches
99.1%, mutants 29 of 30 and 17 of 20 in control logic, with the same four
survivors. The late change's configuration passed design and bench.

.. list-table::
   :header-rows: 1

   * - file
     - lines before
     - lines after
   * - ``tb/fatsia_cpe_tb.sv``
     - 4,371
     - 4,192
   * - ``tb/cpe_ref_model.sv``
     - 1,606
     - 1,589
   * - lines added by ``eco/tb.patch``
     - 452
     - 428

The repeats left in ``tb/`` only look alike or differ in a way that a task
would hide: the wait loops differ in their condition, limit and message
(SystemVerilog passes no condition to a task), the knob blocks of the
random tests differ in their values, and the filler and command searches
accept commands under different rules. The four scan flop models in
``tb/cells/`` stay one module to a file, since the scan shift simulation
reads one model for each cell name. The late change's own steps that draw
completion data stay in its patch, because using them in the base bench
would move its random draws.
