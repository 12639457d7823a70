# Fatsia-CPE

Fatsia-CPE is an NVMe-oF target command capsule engine with retry suppression,
for ASAP7 at 1 GHz (850 MHz up to release 2.0). It takes NVMe/TCP command capsules from the transport,
looks each command up in a 2,048-entry, 4-way outstanding table, replays the
stored completion of a command that has already completed, drops a duplicate
still in flight, and sends every new command to the backend with an 11-bit
tag. Completions return by tag and leave as response capsules with their
header digest. The block is flat, with 22 SRAM macros, and the chip carries
four copies.

Two revisions are delivered. The base replays every matched, completed
command. The late-change revision re-executes one whose stored status is an
error with Do Not Retry clear; it is a metal-only ECO on the base's routed
database, which joins four of the base's spare gates to the decision logic
(`doc/integration.rst` says how to choose). From release 2.0 each memory
clock pin runs only in a cycle with an access on its port, through a clock
gate of its own (`doc/plan.rst`, Memory clock gating). From release 3.0 the
core clock is 1 GHz, with the ports, macros, die and pin order unchanged
(`doc/plan.rst`, Speed grade: 1 GHz core clock).

![routed layout](doc/layout.png)

The routed base of run s13 (`make image` on run w1's equal layout, commit
b353c2a): memories grey, logic blue, hold buffers orange, clock tree green,
the 53 spare cell groups magenta, pins red, routing left out.

## Status

**Release 3.1 is commit e2e8e8b**, the one that adds
`runs/s13_release.txt`. Closed: run s13 (`make signoff
SIGNOFF_RECORD=--record` on a clean clone of commit b353c2a) ended in
`SIGNOFF PASS` on both revisions at the 1 GHz core clock, the own checks of
both revisions passed and refused their bad inputs, and `make release`
passed both with the
record compared (`runs/s13_release.txt`, `runs/s13_enable_and_derate.rst`);
the table gives its figures. From release 3.1 clearing `CTRL.ENABLE` with
commands in flight leaves them to complete (completions are discarded only
from a core reset until `ENABLE` is first set), and the memories' setup and
hold checks carry the 10% derate of their delay arcs. The hand-off views of
run s13 failed their own check on the setup arc that it compared
(`cpl_in_valid`, whose corners crossed); commit b3a3767 compares
`rsp_out_ready`'s, and `make handoff-views` then passed on the same build. `signoff/pending` is
empty. Open: the list below. Release 3.0 (commit 15ed6e7) and release 2.0
(commit f2de225, the last 850 MHz release) stay buildable from their
commits. No script or patch of an earlier ECO or metal change was retired:
the late change's patch and metal-only change run on the new base as
before. A dry run of `.ci/run` with an empty `HOME` on a clean clone of
commit 1797ed5 passed its 9 steps in 738 s with nothing else running (823 s
on 888a877 with `make release` beside it).

The history of each release, with the runs and commits behind its figures,
is in [`doc/release_notes.rst`](doc/release_notes.rst).

| target | specification | base | late change | source |
|---|---|---|---|---|
| core clock | 1 GHz (1.000 ns) at SS with 5% OCV and 35 ps uncertainty (850 MHz up to release 2.0) | setup +27.3 ps (SS), hold +7.4 ps (FF), both modes, every corner, memory setup and hold requirements derated by 10%; memory clock gate enables +151.8 ps at worst, memory inputs' hold +17.6 ps at FF | setup +27.3 ps, hold +7.4 ps; through the spares +62.5 ps setup (SS), +79.3 ps hold (FF) | run s13 (commit b353c2a), `slack`; `make memory-gate-paths`; `make eco-paths` |
| port budgets | west 470 ps, east 590 ps outside the block | every west and east port's arc within its budget, least margins 71.6 ps (`cmd_out_ready`) and 72.2 ps (`cpl_in_valid`) | the same arcs | run s13 (commit b353c2a), `make port-arcs` |
| command rate | one every 3 cycles | 3.000 cycles | 3.000 cycles | run s13 (commit b353c2a), bench `workload` |
| completion rate | one every 2 cycles | 1.84 cycles | 1.84 cycles | run s13 (commit b353c2a), bench `workload` |
| new-command latency | at most 9 cycles | 6 cycles | 6 cycles | run s13 (commit b353c2a), bench, worst of all runs |
| duplicate latency | at most 13 cycles | 10 cycles with no earlier work; by the schedule, 11 with a register access to a context in the posting cycle | 10 and 11 cycles | run s13 (commit b353c2a), bench, worst of all runs |
| power | `liberty_power_mw` at most 48 mW on the workload; IR judged at `power_mw`, with 75.42 mW of memory assumptions added (2 and 4 mW scaled to 1 GHz) | `power_mw` 110.51 mW, `liberty_power_mw` 35.09 mW (17.55 mW in the memories, 0.09 mW in their gates) | 110.59 mW, 35.17 mW | run s13 (commit b353c2a), `power`, `goals`; `scripts/memory_power.py` |
| static IR drop | at most 3% per rail | 1.68% (11.7 mV) on VSS, 1.11% on VDD | 1.68%, 1.11% | run s13 (commit b353c2a), `ir` |
| placed cells | about 50,000 | 45,773 cells: 642 spare cells in 53 groups, 26 memory clock gates, 2,294 hold buffers; 22 macros; 34,399 cells at synthesis | 45,773 cells, 4 of the spares in use | run s13 (commit b353c2a), `size`, `placement`; hold buffers by `make hold-buffers` on run w1's equal layout |
| SLVT share | at most 28% | 15.12% | the same cells | run s13 (commit b353c2a), `make vt-share` |
| utilization | 56% | 57.5% | 57.5% | run s13 (commit b353c2a), `placement` |
| outline | about 1.5:1, taller than wide | die 186.192 x 272.160 um (1.46:1), 50,674 um2 | the same | run s13 (commit b353c2a), `goals` (at most 50,675 um2) |
| clock | skew at the port registers at most 5% of the period | `clk`: 21.4 ps at the port registers (limit 50), 51.4 ps over all registers, insertion 320.6 ps at SS | 21.4 ps, 51.4 ps, 320.6 ps | run s13 (commit b353c2a), `clocks` |
| routing | signals on M1 to M7, no router violation | 0 violations, 0 DRC violations | 0, 0 | run s13 (commit b353c2a), `routing`, `drc` |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | 100% of lines, 99.2% of branches | run s13 (commit b353c2a), `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 96.7%, 80.0% in control | 96.7%, 80.0% in control; of 19 mutants of the change, 17 caught and 2 that no input reaches | run s13 (commit b353c2a), `mutants`; `make eco-mutants` |
| ECO size | at most 300 cells added or moved | not applicable | metal-only: 0 cells added, moved, removed or resized, fill unchanged, 4 spares used, 10 nets rerouted, base layers unchanged | run s13 (commit b353c2a), `frozen`; `make eco-cells` |

### Open

`signoff/pending` is empty. These limits and weaknesses are listed:

* A repeated backend completion checked after its tag went to a new command
  is taken as that command's completion (no tag generation; the interface
  requires one completion per command): a limit of the interface, not a
  missed target (`doc/design_review.rst`, M1, D1 and E2).
* The lookup decision check runs in `make sim` and `make sim-4state`, not in
  the sign-off command's bench, whose reference model holds the same rule at
  the ports (`runs/b5_done_write_queue.rst`).
* The bench's phase that catches the done-write queue's two mutants rests on
  a margin of a few cycles at an epoch edge; four survivors in each revision
  and a fifth in runs s9 to s13 (at new line numbers in s12 and s13) are
  answered in `runs/b3_mutants.rst`.
* Two of the late change's 19 mutants survive its bench; that no input
  reaches them is reasoned, not proved (`tests/cases/eco_mutants.toml`).
* `flow/eco_change.tcl` repeats two net-query procedures of
  `flow/macro_clocks_attach.tcl` and `flow/scan_stitch.tcl`.
* The three SRAM wrappers repeat their enable, clock gate and macro hook-up
  lines; the ICGx4 model repeats the ICGx1 model.
* The memories' Liberty is typical only: paths through them are estimates
  with a 10% derate on their delays and on their setup and hold
  requirements, and their power is estimated from the bench's workload.
* Hold at FF is +7.4 ps, at `cap_in_data` into the parser's beat register,
  which takes the port with no select in front. Hold buffers are 2,294
  (1,646 in release 3.0): 545 of them pad `cmd_out` outputs that sign-off
  holds at +70.8 ps with them. The router's timing put the outputs' reference
  28 ps later than sign-off's at FF and padded them at global route; the
  memories' check derate brought them in (run w3), by a path not traced
  (`runs/s13_enable_and_derate.rst`).
* The test of `ENABLE` cleared with commands in flight (`disable_inflight`)
  runs at the end of the `core_reset` run, not in a run of its own, since
  sign-off's bench takes twelve runs at most; no test covers that a
  register-port reset alone leaves the discard state as it was
  (`runs/b8_enable_in_flight.rst`).
* The interface bounds the drain of a backlog only for postings already made
  and commands already decided (Latency and rate): a rate for any backlog
  does not hold, since duplicates take decision slots, a command waiting for
  a full set holds those behind it, and completions share the tag memories
  with the lookups.
* The project's timing scripts (`scripts/read_routed.tcl`: endpoint
  listing, port skew, memory gate paths) read the constraints before the
  parasitics, so their port path figures are pessimistic against sign-off's
  by up to about 30 ps in setup and 5.5 ps in hold; run t1's failing list
  and the own port skew figures (46.3 ps in run s12, 32.1 ps in run s13,
  against sign-off's 41.5 and 21.4 ps) were made that way
  (`runs/s12_speed_grade.rst`).
* The completion queue's tail slot and the parser's beat register are
  clocked in every cycle with ready high, not only on a transfer; the clock
  network draws 3.68 mW (3.84 mW in release 3.0) against 2.84 mW at 850
  MHz, not split by cause.
* The late change uses four spare gates and no flop; the spare flops stay
  free.
* The metal-only change rewires M1 to M5 and V1 to V4; its configuration
  keeps only the grid layers V7 to M9 frozen, so a later route of the change
  may touch M6 and M7 (`runs/e3_spare_cells.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` simulation models of the SRAMs and clock gates |
| `tb/` | self-checking testbench, reference model, probes, four-state reset check |
| `eco/` | the late change as patches, applied to a copy by `make eco-src` |
| `model/` | Murphi models of the protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and the layout and hand-off scripts |
| `tools/` | all that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification (`plan.rst`), interface, design review, models, integration notes, release notes |
| `runs/` | the table of runs and their records |

## Build and test

The project needs the machine's tools: the `signoff` command, Verilator,
OpenROAD and OpenSTA (`sta`) with the OpenROAD-flow-scripts ASAP7 platform in
`$FLOW_HOME`, Yosys, KLayout, Python 3 with NumPy, and the four tools named
in `tools/README.rst`.

Test command (what CI runs):

    make ci

`.ci/run` runs its steps in the three lanes that `make ci-lanes` lists, side
by side on 15 cores: the sign-off command's lock, design, bench, coverage
and mutant checks on the base; its lock, design and bench checks on the late
change's patched sources, the four-state reset check and the bench in the
four-state simulator with the lookup decision check; and synthesis with the
flow through global placement, the floorplan check, the equivalence proof of
the placed netlist against the RTL, the early sign-off of constraints and
taps, and the SLVT share. A dry run of `.ci/run` with an empty `HOME` on a
clean clone of commit 1797ed5 passed its 9 steps in 738 s with nothing
else running (368 s on commit ad8a692; the rise was not traced), within
the 20
minutes that CI aims at (`runs/b6_bench_build.rst`). The runs that show each
own check refusing its bad input are part of `make signoff`.

Other targets: `make sim` (the bench in Verilator, with the probes), `make
sim-4state`, `make gds`, `make eco` (the late change on the base's spare
cells, in metal alone), `make handoff` (GDS, LEF, Liberty and SPEF at three
corners, netlist, SDC of each mode and the pin order of both revisions, into
`build/handoff/`), `make image`, `make hold-buffers`, `make
memory-gate-paths`, `make endpoints`, `make port-arcs`, `make shared-leaf`, `make model` (Murphi, outside CI; needs Debian's
`rumur`), and `make signoff`: both revisions from a clean build, the whole
sign-off run of each, every own check with its failing case (four-state
reset and bench, SLVT share, scan shift through every chain, outline and
utilization, the bench's latency and rate figures, skew at the port
registers, floorplan with the memory clock gates' cell and place,
equivalence, the memory clock gates' enable and input slack (`make
memory-gate-paths`), and for the late change its bench, the mutants of its
change (`make eco-mutants`), equivalence, scan shift and the metal-only cell
comparison with the spares used, `make eco-cells`), and the hand-off views.
`make release` runs `signoff run --release` on both revisions once that
run's `runs/signoff.csv` is committed.
