e3: spare cells and the late change in metal alone
===================================================

Release 1.0.3 carried no spare cells, and its late change placed four new
gates in fill space, so the revision's base layers differed from the base's
and the change would have needed a new mask set. The base now carries 51
spare groups (Fatsia-CPE specification, Spare cells), and the late change is
made on four of them in metal alone. The first attempt met timing and routed
clean, so release 1.0's method was not needed as a fallback.

Base with spares
----------------

``flow/spare_cells.tcl`` runs after global placement, ahead of the scan
stitch, the clock tree and every repair step. Its log in run s9::

   [INFO FLW-0130] Spare anchor u_lookup.decision_*: 71 registers centred at (103.2, 103.4) um.
   [INFO FLW-0130] Spare anchor u_cpl_rx.check*: 14 registers centred at (68.5, 116.2) um.
   [INFO FLW-0130] Spare anchor u_post.ctx_*: 149 registers centred at (48.9, 81.8) um.
   [INFO FLW-0131] Spare cells: 51 groups (6 beside anchors), 612 cells, 69.2 um2; every free point lies within 30.0 um of a group.
   [INFO FLW-0102] Scan chain 0: 1349 flops on clk.
   [INFO FLW-0103] Scan enable tree: 256 leaf and 32 branch buffers for 9532 flops.

Run s8 (commit 8dec562) is the base without spares and run s9 (commit
86f2269) the base with them, each a whole ``make signoff`` on a clean clone.
Cell counts by kind are read from the routed DEFs by instance name. Run s8's
DEF and its clock and register power come from the base of commit 9e99685,
whose sources and scripts are those of 8dec562, rebuilt on this machine with
``make gds`` and judged by the sign-off command's ``power`` check alone, whose placed cells (42,649) and total power (93.2434 mW) equal run
s8's recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - s8, no spares
     - s9, spares
     - source
   * - placed cells
     - 42,649
     - 42,620
     - ``placement``
   * - spare cells
     - none
     - 612 in 51 groups (561 gates and flops, 51 tie cells), 69.2 um2
     - flow log
   * - cell area
     - 6,883.4 um2
     - 6,855.3 um2
     - ``placement``
   * - utilization
     - 56.8%
     - 56.7%
     - ``placement``; ``make outline`` 56.74%
   * - setup slack, SS
     - +128.2 ps
     - +133.2 ps
     - ``slack``
   * - hold slack, FF
     - +8.2 ps
     - +9.8 ps
     - ``slack``
   * - hold buffers
     - 1,650
     - 1,643
     - ``make hold-buffers``
   * - clock tree cells
     - 980
     - 1,058
     - DEF, ``clkbuf`` and ``clkload`` cells
   * - timing repair buffers
     - 4,420
     - 3,826
     - DEF, ``rebuffer``, ``split``, ``wire`` and ``max_length`` cells
   * - power on the workload
     - 93.24 mW (clock network 2.92 mW, registers 5.56 mW)
     - 93.25 mW (clock network 2.97 mW, registers 5.62 mW)
     - ``power``
   * - static IR drop, worse rail
     - 2.38%
     - 2.37%
     - ``ir``
   * - DRC violations
     - 0
     - 0
     - ``drc``
   * - scan chains of ``clk``
     - 1,342 and 1,343 flops
     - 1,349 and 1,350 flops
     - ``make scan-shift``

The spares add 612 cells, yet the base holds 29 cells fewer: the changed
placement sent timing repair on another course, which inserted 594 fewer
repair buffers, while the clock tree grew by 78 cells for its 51 new sinks.
The own checks (equivalence of the placed netlist, four-state reset check,
scan shift through all 8 chains with the spare flops in them, floorplan,
outline at 56.74%, SLVT share, skew at the port registers) passed with the
spares in, and the base's sign-off configuration needed no entry for them.

Late change on the spares
-------------------------

``make eco`` takes the nearest free spare of each gate's function. Its log in
run s9::

   [INFO FLW-0123] decision_send: spare spare_2_or2 (OR2x2_ASAP7_75t_R), 6.64 um from the centre of its pins.
   [INFO FLW-0123] alloc_pending: spare spare_1_or2 (OR2x2_ASAP7_75t_R), 6.82 um from the centre of its pins.
   [INFO FLW-0123] decision_replay: spare spare_2_and2 (AND2x2_ASAP7_75t_R), 5.96 um from the centre of its pins.
   [INFO FLW-0123] cnt_retry_hit: spare spare_2_inv_2 (INVx2_ASAP7_75t_R), 2.26 um from the centre of its pins.
   [INFO FLW-0126] 10 nets to route: _34976_ _35210_ _35226_ _35366_ spare_1_tie_low spare_2_tie_low eco_decision_send_next eco_alloc_pending_next eco_decision_replay_next eco_cnt_retry_hit_n

The slack through the spares is that of ``make eco-paths`` (OpenSTA on the
routed netlist with the flow's extraction, SS setup and FF hold, with OCV and
uncertainty). Distances are Manhattan, between cell centres.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - registers fed, distance
     - setup, SS
     - hold, FF
   * - ``spare_2_or2``
     - ``decision_send`` next state OR event
     - ``decision_send``, 6.88 um
     - +98.4 ps
     - +78.1 ps
   * - ``spare_1_or2``
     - ``alloc_pending`` next state OR event
     - ``alloc_pending``, 7.59 um
     - +87.7 ps
     - +79.0 ps
   * - ``spare_2_and2``
     - replay next state AND NOT event
     - ``decision_replay``, 6.02 um; ``cnt_replay``, 4.89 um
     - +83.2 ps
     - +121.7 ps
   * - ``spare_2_inv_2``
     - NOT event
     - none (feeds ``spare_2_and2``)
     - +83.2 ps
     - +121.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - s8, gates in fill space
     - s9, spares
   * - sign-off setup slack, SS
     - +89.3 ps
     - +91.4 ps
   * - sign-off hold slack, FF
     - +8.2 ps
     - +9.8 ps
   * - cells added, moved, removed, resized
     - 4, 0, 0, 0
     - 0, 0, 0, 0
   * - fill cells removed, added
     - 11, 1
     - 0, 0
   * - nets rerouted
     - 8
     - 10 (the two tie nets of the spares used among them)
   * - ``frozen`` kept items
     - ports, netlist, clock tree, logic, placement, pins, pin order,
       outline, layers V7 to M9
     - the same and ``base_layers``

``make eco-cells`` read::

   FIGURE eco_cells_changed 0
   FIGURE eco_spares 612
   FIGURE eco_spares_used 4
   ECO CELLS PASS: metal-only, no cell or fill added, removed, resized or moved; 4 of 612 spares used

and ``make eco-cells-bad`` saw it refuse one spare moved by one site, one
inverter added and a file that is no DEF.

The revision's ``[frozen]`` table keeps the grid layers V7 to M9. To find
which layers the change did touch, the sign-off command's ``frozen`` check
was run once more on the build of run x1 (described below) with every layer
from M1 to M9 listed, from a copy of the revision's configuration in the build
folder. It failed on M1 to M5 and V1 to V4, each with the changed nets only,
for example::

   fail layer/V4: 3 changes: _35210_ (VIA45 new at 105.132 103.548), _35226_ (VIA45 new at 104.364 101.628), eco_decision_send_next (VIA45 new at 105.084 105.852)

and passed V5, M6, V6, M7 and the grid layers. A respin of the late change
therefore needs the masks of M1 to M5 and V1 to V4.

Runs
----

Run x1 was a trial ``make signoff`` on a copy of the working tree that
equals commit 3b56fcb's flow and configurations, with the eco-cells check of
release 1.0.3: 70 minutes with other work on the machine, both revisions
``SIGNOFF PASS`` (29 and 30 checks), every own check passing. Its sign-off
figures equal run s9's. Run s9 is the recording run of release 1.1
(``s9_release.txt``).

Release 1.0.3 stays buildable from its commit: on a clean clone of commit
19a3544, ``make gds`` and ``make eco-src eco-synth eco`` with 4 threads rebuilt
both of its revisions to GDS in 4.4 minutes on this machine. Its base DEF was
the same file as that of commit 9e99685 above, and ``make eco-cells`` of that
release again counted 4 cells added and 11 fill cells removed.
