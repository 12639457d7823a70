e1: the late change as an ECO
=============================

The late change re-executes a matched, completed command whose stored status
is an error with Do Not Retry clear, where the base replays it. Its event is
the next state of the retry hit counter (``cnt_retry_hit``), which the base
already computes from stage 2 valid, the replay decision, the stored retry bit
and the synchronous reset. The revision's next states are therefore those of
the base with that event folded in:

.. list-table::
   :header-rows: 1

   * - register
     - next state in the revision
     - gate added
   * - ``decision_send``
     - base next state OR event
     - ``eco_or_decision_send`` (OR2x2, RVT)
   * - ``alloc_pending``
     - base next state OR event
     - ``eco_or_alloc_pending`` (OR2x2, RVT)
   * - ``decision_replay``, ``cnt_replay``
     - base next state AND NOT event
     - ``eco_and_decision_replay`` (AND2x2, RVT) and
       ``eco_inv_cnt_retry_hit`` (INVx1, RVT)
   * - ``cnt_retry_hit``
     - unchanged
     -

The five registers are scan flops on leaves of the ungated core clock tree,
and the ASAP7 scan flop has no enable pin, so each D pin carries the whole
next state (``alloc_pending``'s hold term included). The stage checks both
before it edits. ``decision_replay`` and ``cnt_replay`` share one next-state
net in the base, so they share one gate. No flop is added, so the clock tree
and the scan chains are unchanged.

Edit
----

``make eco`` runs ``flow/eco_change.tcl`` on the base's ``6_final.odb``. Each
gate takes the run of fill cells nearest the pins it joins (11 fill cells
removed, one put back in the space left over), every other cell is locked
while ``detailed_placement`` legalizes the gates, and the 8 nets whose pins
changed (4 of the base, 4 new) lose their wires and are routed again by an
incremental global route and ``detailed_route``. The flow's final report and
GDS merge then run on the variant ``eco``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - edit, placement, global and detailed route, fill
     - 6 s (detailed route 1 s, 0 violations)
   * - final report with extraction, GDS merge
     - 17 s
   * - ``make eco-equiv`` (4 threads)
     - 9 s
   * - ``make eco-scan-shift``
     - 81 s
   * - ``signoff run --only lock,frozen,timing,routing,placement`` (4 jobs)
     - 11.5 min

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-cells``
     - 4 cells added, 0 removed, 0 resized, 0 moved (limit 300); fill 11
       removed, 1 added
   * - sign-off ``frozen``
     - pass: cells_added 4, cells_moved 0, nets_rerouted 8; ports, clock tree,
       placement, pins, pin order, outline and the layers V7 to M9 unchanged
   * - ``make eco-paths``, SS setup
     - +82.5 ps through the inverter and AND gate (``decision_replay``), +112.9
       and +121.6 ps through the OR gates; 158 to 188 ps at these D pins in the
       base
   * - ``make eco-paths``, FF hold
     - +68.0 ps (``alloc_pending``) and more
   * - sign-off ``slack``
     - setup +87.4 ps (SS), hold +11.7 ps (FF), as in s2
   * - sign-off ``routing``, ``placement``, ``electrical``, ``clocks``
     - pass
   * - ``make eco-equiv``
     - equivalent to the patched RTL
   * - ``make eco-scan-shift``
     - all 8 chains shift

The replay pair's next state now travels about 40 um from the hit decision to
its flops through the new AND gate, which is why its slack
fell from 177 ps to 82.5 ps. No gate needed sizing. The flow's extraction
reads that path 5 ps below sign-off's worst path, which lies elsewhere.

Not run: the sign-off checks outside the groups above (bench, gatesim, equiv
and rtl on the resynthesized sources, antenna, power, IR drop, DRC, LVS). The
patched sources were a local copy of the RTL patch, not yet applied by make.
