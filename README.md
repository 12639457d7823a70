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

The routed base of run s12 (`make image`, commit 67ee713): memories grey,
logic blue, hold buffers orange, clock tree green, the 49 spare cell groups
magenta, pins red, routing left out.

## Status

**Release 3.0 is commit 15ed6e7**, the
one that adds `runs/s12_release.txt`. Closed: run s12
(`make signoff SIGNOFF_RECORD=--record` on a clean clone of commit 67ee713)
ended in `SIGNOFF PASS` on both revisions at the 1 GHz core clock, every own
check passed and refused its bad input, and `make release` passed both with
the record compared (`runs/s12_release.txt`, `runs/s12_speed_grade.rst`); the
table gives its figures. `signoff/pending` is empty. Open: the list below.
Release 2.0 (commit f2de225) is the last 850 MHz release and stays buildable
from its commit: on a clean clone of it `make gds` and `make eco` took 3.7
minutes and gave routed DEFs and final netlists equal to run s10's byte for
byte. A dry run of `.ci/run` with an empty `HOME` on a clean clone of commit
ad8a692 passed its 9 steps in 368 s (549 s on 67ee713 with `make release`
running beside it).

The history of each release, with the runs and commits behind its figures,
is in [`doc/release_notes.rst`](doc/release_notes.rst).

| target | specification | base | late change | source |
|---|---|---|---|---|
| core clock | 1 GHz (1.000 ns) at SS with 5% OCV and 35 ps uncertainty (850 MHz up to release 2.0) | setup +39.0 ps (SS), hold +4.3 ps (FF), both modes, every corner; memory clock gate enables +128.1 ps at worst | setup +39.2 ps, hold +4.3 ps; through the spares +130.4 ps setup, +231.9 ps hold | run s12 (commit 67ee713), `slack`; `make memory-gate-paths`; `make eco-paths` on run u4's equal layout |
| port budgets | west 470 ps, east 590 ps outside the block | every west and east port's arc within its budget, least margins 57.2 ps (`rsp_out_ready`) and 57.4 ps (`cpl_in_valid`) | the same arcs | run s12 (commit 67ee713), `make port-arcs` |
| command rate | one every 3 cycles | 3.000 cycles | 3.000 cycles | run s12 (commit 67ee713), bench `workload` |
| completion rate | one every 2 cycles | 1.84 cycles | 1.84 cycles | run s12 (commit 67ee713), bench `workload` |
| new-command latency | at most 9 cycles | 6 cycles | 6 cycles | run s12 (commit 67ee713), bench, worst of all runs |
| duplicate latency | at most 13 cycles | 10 cycles with no earlier work; by the schedule, 11 with a register access to a context in the posting cycle | 10 and 11 cycles | run s12 (commit 67ee713), bench, worst of all runs |
| power | `liberty_power_mw` at most 48 mW on the workload; IR judged at `power_mw`, with 75.42 mW of memory assumptions added (2 and 4 mW scaled to 1 GHz) | `power_mw` 110.00 mW, `liberty_power_mw` 34.58 mW (17.55 mW in the memories, 0.09 mW in their gates) | 110.08 mW, 34.66 mW | run s12 (commit 67ee713), `power`, `goals`; `scripts/memory_power.py` |
| static IR drop | at most 3% per rail | 1.67% (11.7 mV) on VSS, 1.04% on VDD | 1.67%, 1.04% | run s12 (commit 67ee713), `ir` |
| placed cells | about 50,000 | 44,629 cells: 594 spare cells in 49 groups, 26 memory clock gates, 1,646 hold buffers; 22 macros; 34,801 cells at synthesis | 44,629 cells, 4 of the spares in use | run s12 (commit 67ee713), `size`, `placement`; hold buffers by `make hold-buffers` |
| SLVT share | at most 28% | 10.24% (LVT 16.37%) | the same cells | run s12 (commit 67ee713), `make vt-share` |
| utilization | 56% | 57.2% | 57.2% | run s12 (commit 67ee713), `placement` |
| outline | about 1.5:1, taller than wide | die 186.192 x 272.160 um (1.46:1), 50,674 um2 | the same | run s12 (commit 67ee713), `goals` (at most 50,675 um2) |
| clock | skew at the port registers at most 5% of the period | `clk`: 41.5 ps at the port registers (limit 50), 63.4 ps over all registers, insertion 329 ps at SS | 41.5 ps, 63.4 ps, 329 ps | run s12 (commit 67ee713), `clocks` |
| routing | signals on M1 to M7, no router violation | 0 violations, 0 DRC violations | 0, 0 | run s12 (commit 67ee713), `routing`, `drc` |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | 100% of lines, 99.2% of branches | run s12 (commit 67ee713), `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 96.7%, 80.0% in control | 96.7%, 80.0% in control; of 19 mutants of the change, 17 caught and 2 that no input reaches | run s12 (commit 67ee713), `mutants`; `make eco-mutants` |
| ECO size | at most 300 cells added or moved | not applicable | metal-only: 0 cells added, moved, removed or resized, fill unchanged, 4 spares used, 11 nets rerouted, base layers unchanged | run s12 (commit 67ee713), `frozen`; `make eco-cells` |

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
  and a fifth in runs s9 to s12 (at new line numbers in s12) are answered in
  `runs/b3_mutants.rst`.
* Two of the late change's 19 mutants survive its bench; that no input
  reaches them is reasoned, not proved (`tests/cases/eco_mutants.toml`).
* `flow/eco_change.tcl` repeats two net-query procedures of
  `flow/macro_clocks_attach.tcl` and `flow/scan_stitch.tcl`.
* The three SRAM wrappers repeat their enable, clock gate and macro hook-up
  lines; the ICGx4 model repeats the ICGx1 model.
* The memories' Liberty is typical only: paths through them are estimates
  with a 10% derate, and their power is estimated from the bench's workload.
* Port register skew is 41.5 ps against the limit of 50 ps (29.3 ps at 850
  MHz): `cap_in_ready`'s register, which also enables the parser's beat
  gate, is clocked ahead of the mean; a copy of the ready registers for the
  gates made it worse (60.1 ps, run u5) and was not kept.
* Hold at FF is +4.3 ps, at `cap_in_data` into the parser's beat register,
  which now takes the port with no select in front; hold buffers rose from
  1,204 to 1,646 (`runs/u1_speed_grade_layouts.rst`), the rise on scan links
  not traced link by link.
* The project's timing scripts (`scripts/read_routed.tcl`: endpoint
  listing, port skew, memory gate paths) read the constraints before the
  parasitics, so their port path figures are pessimistic against sign-off's
  by up to about 30 ps in setup and 5.5 ps in hold; run t1's failing list
  and the port skew figure of 46.3 ps were made that way
  (`runs/s12_speed_grade.rst`).
* The completion queue's tail slot and the parser's beat register are
  clocked in every cycle with ready high, not only on a transfer; the clock
  network draws 3.84 mW against 2.84 mW at 850 MHz, not split by cause.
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
clean clone of commit ad8a692 passed its 9 steps in 368 s, within the 20
minutes that CI aims at
(`runs/b6_bench_build.rst`). The runs that show each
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
