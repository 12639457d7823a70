Release notes
=============

One section for each release, newest first: what the release changed, the
runs that gave its figures, and the limits and weaknesses listed at the
release. The table of runs is ``runs/README.rst``, with a record of each run
that decided something beside it. The README holds the current status, the
targets table and the open list.

Release 3.1
-----------

Release 3.1 is commit e2e8e8b. It repairs one fault of the completion path
and one constraint, in both revisions, and lays both out again from their
sources at the 1 GHz core clock.

* RTL (commit dc9db1c): completions are discarded only from a core reset
  until ``CTRL.ENABLE`` is first set after it; before, every completion
  accepted while ``ENABLE`` was low was dropped without touching its entry,
  so commands in flight when firmware cleared ``ENABLE`` stayed in flight
  until a core reset, and four of them in one set stopped the engine. The
  bench's test ``disable_inflight`` fails on release 3.0's RTL and passes
  (``runs/b8_enable_in_flight.rst``); the interface states the rule in the
  ``CTRL`` and ``CNT_CPL_DISCARD`` rows, Completion and response, and Resets.
* Constraints (commit b353c2a): the memories' setup and hold checks carry the
  10% derate, 55 ps in place of 50 ps at every memory pin.
* Documents (commit da01c85): a register access to a context takes a posting
  cycle (duplicate latency 11 with one); ``cap_in_ready`` does not fall for a
  waiting command; the interface states the running epoch's length,
  ``EPOCH_LEN``'s bits, the order of responses, ``CTRL``'s effect on accepted
  capsules, head and tail limits, ``CNT_CPL_POSTED``, the latency conditions,
  the drain of a backlog, ``cpl_in_ready`` after the clear, acknowledges
  across a core reset, and ``reg_clk`` stopping or starting late.
* Hand-off view check (commit b3a3767): the setup arc compared across corners
  is ``rsp_out_ready``'s, since ``cpl_in_valid``'s corners crossed in run s13.
* Run s13 (``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
  commit b353c2a): ``SIGNOFF PASS`` on both revisions (28 and 29 checks), the
  own checks of both revisions passed, and ``make release`` passed both with
  the record compared (``runs/s13_release.txt``,
  ``runs/s13_enable_and_derate.rst``). Setup +27.3 ps, hold +7.4 ps; 35.09 mW
  by Liberty (110.51 mW with the memory assumptions); drop 1.11% on VDD and
  1.68% on VSS; port skew 21.4 ps of 50; SLVT 15.12%; 45,773 placed cells
  with 2,294 hold buffers, 57.5% utilization; the late change metal-only on
  four spares, 10 nets rerouted.

Release 3.0
-----------

Release 3.0 is commit 15ed6e7. It
closes both revisions at a 1 GHz core clock (the specification's section
Speed grade: 1 GHz core clock), with the ports, macros, die and pin order of
release 2.0, which stays the last 850 MHz release (commit f2de225; a clean
clone of it rebuilt both revisions with routed DEFs and netlists equal to run
s10's).

* Failing list: run t1 timed run s10's routed layouts at 1.000 ns: the base
  failed at 23 endpoints (-32.3 ps, port inputs into clock-gate enables the
  worst), the late change at -123.8 ps through its spares
  (``runs/t1_failing_list.rst``).
* RTL (commit 1682eea): no port input reaches a clock gate's enable (the
  staging output stage with two entries and pointers, the completion queue's
  tail slot and the parser's beat register taking the port whenever ready
  is high, the response output register loaded through its data path); the
  lookup compares in the cycle of the read data beside the macros and
  registers per-way results and the late change's event, so the decision
  cycle holds the way pick and decision only. No cycle was added; the bench,
  the four-state check, scan shift, coverage and mutants pass, and the
  pipeline model passes on the new schedule (commit e37a35b).
* Flow (commit 1bfab98): the late change's registers side by side on one
  clock leaf with x4 spares beside them, the change's spares taken beside
  the registers they feed, threshold-voltage swaps before the full repair
  after the tree (runs u1 to u5, ``runs/u1_speed_grade_layouts.rst``).
* Own checks added: ``make endpoints`` (every endpoint below a stated slack,
  by class), ``make shared-leaf``, ``make port-arcs``, each with its bad input.
* Run s12 (``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
  commit 67ee713): ``SIGNOFF PASS`` on both revisions (28 and 29 checks),
  every own check passed and refused its bad input, and ``make release``
  passed both (29 and 30) with the record compared (``runs/s12_release.txt``,
  ``runs/s12_speed_grade.rst``). Setup +39.0 ps, hold +4.3 ps; 34.58 mW by
  Liberty (110.00 mW with the 75.42 mW of memory assumptions); drop 1.04% on
  VDD and 1.67% on VSS; port skew 41.5 ps of 50; SLVT 10.24%; 44,629 placed
  cells, 57.2% utilization; the late change metal-only on four spares, 11
  nets rerouted. Run s11 on commit b8cd48d had failed the late change's
  ``frozen`` check on release 2.0's spare names.

Release 2.0
-----------

Release 2.0 is commit f2de225. It gates each memory clock pin by its access
for a new base, and makes the late change again in metal alone on the new
base's spare cells (``runs/g1_memory_clock_gates.rst``,
``runs/g2_gated_base.rst``). From this release each memory clock pin runs
only in a cycle with an access on its port, through a clock gate of its own
(``doc/plan.rst``, Memory clock gating). By Liberty the block now draws
29.3 mW on the workload, against 76.0 mW in release 1.1 and the goal of
48 mW.

The RTL changed after the freeze for the second time: the SRAM wrappers and
their new clock gate (commit fc780f1), for the ``power`` report of run s9;
the first time was the done-write queue (commit e44f007, design review M2).
The bench and the locked limits are the specification's, copied unchanged.

Sign-off run s10
~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 5759ece
(run s10) rebuilt both revisions to GDS and ran the sign-off command on each,
in 65 minutes. The base, with its 26 memory clock gates and 53 spare groups,
ended in ``SIGNOFF PASS`` with 28 checks passed, ``goals`` among them with
``liberty_power_mw`` at 29.26 mW. The late change took the same four spares
as in release 1.1, routed the 10 nets whose pins changed again, and ended in
``SIGNOFF PASS`` with 29, its ``frozen`` check keeping ``base_layers``: no
cell or fill cell was added, moved, removed or resized. The checks left
(antenna, rebuilt, levels, faults, record, and frozen for the base) had
nothing to judge.

Every own check of both revisions passed and refused its bad input, the
memory clock gates' slack report and the floorplan check's gate item among
them; 16 of the late change's 18 mutants were caught and the two listed as
out of reach of any input survived; the late change's bench ran its
re-execution tests on the gated design; and the hand-off views of both were
built from the new layouts and checked. The run wrote ``runs/signoff.csv``
for both configurations.

``make release`` then ran ``signoff run --release`` on both, on the same
build, with the figures compared against that record: the base ended in
``SIGNOFF PASS`` with 29 checks passed and the late change with 30,
``record`` among them (``runs/s10_release.txt``). Between 5759ece and the
release the commits change only documents, records and the scripts that
write them.

The layout picture (``doc/layout.png``) is the routed base of run s10
(``make image``, commit 5759ece).

After the release
~~~~~~~~~~~~~~~~~

Commit 5033511 moved the repeated query of the memory clock gates and the
timer scripts' design reading into one procedure each; on it, ``make gds``
and ``make eco`` gave routed DEFs and final netlists of both revisions equal
to run s10's byte for byte, so main builds the layout that run s10 signed
off; the sign-off command was not run again on it.

A dry run of ``.ci/run`` with an empty ``HOME`` on a clean clone of commit
5033511 (release 2.0 with the repeats removed) passed its 9 steps in 463 s,
within the 20 minutes that CI aims at (``runs/b6_bench_build.rst``).

Open at the release
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These limits and weaknesses are listed:

* A repeated backend completion that is checked after its tag was given to a
  new command is taken as that command's completion; the tag carries no
  generation, and the interface requires one completion per command
  (``doc/design_review.rst``, M1, D1 and E2). It is a limit of the
  interface, not a missed target.
* The lookup decision check runs in ``make sim`` and ``make sim-4state`` (CI
  runs the latter), but not in the sign-off command's bench, whose rules keep
  a bench out of the design (``runs/b5_done_write_queue.rst``). That bench's
  reference model holds the same rule at the ports: a capsule whose last
  beat comes at or after the edge that accepts its command's response must
  find the command done.
* The bench's phase that catches the two mutants of the done-write queue
  rests on a margin of a few cycles at an epoch edge
  (``runs/b3_mutants.rst``). Four survivors are left in each revision, each
  answered there, and a fifth in runs s9 and s10, ``cpe_tag_table.sv:82``,
  which runs s6 to s8 proved equivalent and the later runs did not; it is
  answered there too.
* Two of the 18 mutants of the late change survive its bench
  (``runs/e2_eco_mutants.rst``). Their answer, that no input reaches them, is
  reasoned from the RTL and not proved.
* Three flow scripts repeat two net-query procedures:
  ``flow/eco_change.tcl`` holds its own copy of those in
  ``flow/macro_clocks_attach.tcl`` and ``flow/scan_stitch.tcl``, so that the
  ECO stage sources none of the base's flow hooks.
* The three SRAM wrappers repeat their enable and clock gate lines, as they
  already repeated their macro hook-up, and the ICGx4 model repeats the
  ICGx1 model under its own name. The other repeats that the memory clock
  gating added were removed after release 2.0 (commit 5033511).
* The memories' Liberty is typical only, so every path through them is an
  estimate with a 10% derate, and the memories' power figures are estimates
  from the bench's workload without cell delays.
* The gated base's clock tree, built on the new placement, has 29.3 ps of
  skew at the port registers (15.0 ps in release 1.1, limit 58.8 ps) and
  55.0 ps over all registers; it was not tuned further. The hand-off views'
  ``cpl_in_valid`` setup arc moved from 79.8 to 27.5 ps at the slow corner,
  about half of it from the later clock (``doc/integration.rst``).
* The late change's worst setup path, through the spare OR gate to
  ``decision_send``, has +52.2 ps at sign-off (+39.1 ps in
  ``make eco-paths``), against +83.2 ps through the spares in release 1.1
  (``runs/g2_gated_base.rst``).
* The late change uses four spare gates and no flop: its event is the next
  state of the existing ``cnt_retry_hit`` register, so the two flops beside
  the tag macros that the change was planned with were not needed, and the
  spare flops stay free.
* The metal-only change rewires M1 to M5 and the vias V1 to V4: the sign-off
  command's ``frozen`` check, run once with every layer listed, found those
  changed and V5 to M9 unchanged (``runs/e3_spare_cells.rst``). The
  revision's configuration keeps only the grid layers V7 to M9 frozen, so a
  later route of the change may touch M6 and M7 as well.

Release 1.1
-----------

Release 1.1 is commit da88928. It is the last release whose memories are
clocked in every cycle, and it stays buildable from its commit: on a clean
clone of da88928, ``make gds`` and ``make eco`` rebuilt both of its revisions
to GDS with four threads in 4.1 minutes, and the routed DEFs of both equal
those of run s9 byte for byte.

Its figures that later releases are compared with: 76.0 mW by Liberty on the
workload; 15.0 ps of skew at the port registers; a ``cpl_in_valid`` setup
arc of 79.8 ps at the slow corner in the hand-off views; +83.2 ps on the late
change's worst setup path through the spares. Its late change used the same
four spares that release 2.0's late change took again.

Release 1.0.3
-------------

Release 1.0.3 is commit 19a3544. It is the last release without spare cells.

Release 1.0.2
-------------

Release 1.0.2 is commit 20721e5.

Release 1.0.1
-------------

Release 1.0.1 is commit bc19829.

Release 1.0
-----------

Release 1.0 is commit 23917de.
