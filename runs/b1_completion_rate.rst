b1: completion rate
===================

The first bench runs against the full RTL (commit 081a0cc) missed the
completion rate:

.. code-block:: text

   workload: FIGURE cpl_interval_cycles 2.728
   ERROR: completion interval 2.728 cycles above 2.0
   inorder:  in-order completion interval 2.940 cycles above 2.0

Each completion needs a table read (its check) and a table write (its done
write), and the completion path issued both through one request channel, so
it could never do better than one completion in two cycles, and every cycle
lost to a lookup read or a starved sweeper lane on the same macro came on top.
The sweeper also read its macros without pause and took the port ahead of
completions every fourth cycle when starved. Three changes followed (commit
3d142ae): the check read and the done write have their own channels into the
table arbiter, which grants both in one cycle on different macros; the
completion queue grew from four to eight entries to cover the check and record
latency; and each sweeper lane reads at most once in four cycles, which still
ends a pass within the shortest epoch.

.. list-table::
   :header-rows: 1

   * - run
     - before (cycles per completion)
     - after
   * - workload
     - 2.728
     - 1.835
   * - inorder, one queue
     - 2.940
     - 1.136
   * - inorder, sixteen queues
     - 2.940
     - 1.643
