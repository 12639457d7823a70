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

Bench runs that changed the RTL or the interface are recorded too:
``b1_completion_rate.rst`` and ``b2_reset_latency.rst``.
