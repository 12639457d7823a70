# Fatsia-CPE

Fatsia-CPE is an NVMe-oF target command capsule engine with retry suppression,
for ASAP7 at 850 MHz. It takes NVMe/TCP command capsules from the transport,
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
gate of its own (`doc/plan.rst`, Memory clock gating).

![routed layout](doc/layout.png)

The routed base of run s10 (`make image`, commit 5759ece): memories grey,
logic blue, hold buffers orange, clock tree green, the 53 spare cell groups
magenta, pins red, routing left out.

## Status

**Release 2.0 is commit f2de225.** Closed: run s10 (`make signoff
SIGNOFF_RECORD=--record` on a clean clone of commit 5759ece) ended in
`SIGNOFF PASS` on both revisions, every own check passed and refused its bad
input, and `make release` passed both with the record compared
(`runs/s10_release.txt`); the table gives its figures. Open: the list below.
On commit 5033511, after the release, `make gds` and `make eco` gave routed
DEFs and final netlists equal to run s10's byte for byte; the sign-off
command was not run again on it. On a clean clone of release 1.1 (commit
da88928) they gave routed DEFs equal to run s9's. Release 3.0, the 1 GHz
speed grade, is in progress and not yet signed off; release 2.0 (commit
f2de225) is the latest 850 MHz release and stays buildable from its commit.

The history of each release, with the runs and commits behind its figures,
is in [`doc/release_notes.rst`](doc/release_notes.rst).

| target | specification | base | late change | source |
|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS with 5% OCV and 35 ps uncertainty | setup +140.8 ps (SS), hold +10.2 ps (FF), both modes, every corner; memory clock gate enables +169.1 ps at worst | setup +52.2 ps, hold +10.2 ps; through the spares +39.1 ps setup, +92.2 ps hold | run s10 (commit 5759ece), `slack`; `make memory-gate-paths`, `make eco-paths` |
| command rate | one every 3 cycles | 3.000 cycles | 3.000 cycles | run s10 (commit 5759ece), bench `workload` |
| completion rate | one every 2 cycles | 1.84 cycles | 1.84 cycles | run s10 (commit 5759ece), bench `workload` |
| new-command latency | at most 9 cycles | 6 cycles | 6 cycles | run s10 (commit 5759ece), bench, worst of all runs |
| duplicate latency | at most 13 cycles | 11 cycles (10 in the workload) | 10 cycles (10 in the workload) | run s10 (commit 5759ece), bench, worst of all runs |
| power | `liberty_power_mw` at most 48 mW on the workload; IR judged at `power_mw`, with 64 mW of memory assumptions added | `power_mw` 93.26 mW, `liberty_power_mw` 29.26 mW (15.61 mW in the memories, 0.08 mW in their gates) | 93.33 mW, 29.33 mW | run s10 (commit 5759ece), `power`, `goals`; `scripts/memory_power.py` |
| static IR drop | at most 3% per rail | 1.40% (9.8 mV) on VSS, 0.89% on VDD | 1.40%, 0.89% | run s10 (commit 5759ece), `ir` |
| placed cells | about 50,000 | 42,968 cells: 636 spare cells in 53 groups, 26 memory clock gates, 1,204 hold buffers; 8,479 taps, 22 macros; 34,129 cells at synthesis | 42,968 cells, 4 of the spares in use | run s10 (commit 5759ece), `size`, `placement`; hold buffers by `make hold-buffers` |
| utilization | 56% | 56.8% | 56.8% | run s10 (commit 5759ece), `placement` |
| outline | about 1.5:1, taller than wide | die 186.192 x 272.160 um (1.46:1), 50,674 um2 | the same | run s10 (commit 5759ece), `goals` (at most 50,675 um2) |
| clock | skew bounded at the port registers | `clk`: 29.3 ps at the port registers (limit 58.8), 55.0 ps over all registers, insertion 350 ps at SS | 29.3 ps, 55.0 ps, 350 ps | run s10 (commit 5759ece), `clocks` |
| routing | signals on M1 to M7, no router violation | 0 violations, 0 DRC violations | 0, 0 | run s10 (commit 5759ece), `routing`, `drc` |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | run s10 (commit 5759ece), `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 96.7%, 80.0% in control | 96.7%, 80.0% in control; of 18 mutants of the change, 16 caught and 2 that no input reaches | run s10 (commit 5759ece), `mutants`; `make eco-mutants` |
| ECO size | at most 300 cells added or moved | not applicable | metal-only: 0 cells added, moved, removed or resized, fill unchanged, 4 spares used, 10 nets rerouted, base layers unchanged | run s10 (commit 5759ece), `frozen`; `make eco-cells` |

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
  and a fifth in runs s9 and s10 are answered in `runs/b3_mutants.rst`.
* Two of the late change's 18 mutants survive its bench; that no input
  reaches them is reasoned, not proved (`runs/e2_eco_mutants.rst`).
* `flow/eco_change.tcl` repeats two net-query procedures of
  `flow/macro_clocks_attach.tcl` and `flow/scan_stitch.tcl`.
* The three SRAM wrappers repeat their enable, clock gate and macro hook-up
  lines; the ICGx4 model repeats the ICGx1 model.
* The memories' Liberty is typical only: paths through them are estimates
  with a 10% derate, and their power is estimated from the bench's workload.
* Port register skew is 29.3 ps (15.0 ps in release 1.1, limit 58.8 ps), not
  tuned further; the views' `cpl_in_valid` setup arc moved from 79.8 to
  27.5 ps at the slow corner, about half of it from the later clock
  (`doc/integration.rst`).
* The late change's worst setup path, through the spare OR gate to
  `decision_send`, has +52.2 ps, against +83.2 ps in release 1.1
  (`runs/g2_gated_base.rst`).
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
clean clone of commit 5033511 passed its 9 steps in 463 s, within the 20
minutes that CI aims at (`runs/b6_bench_build.rst`). The runs that show each
own check refusing its bad input are part of `make signoff`.

Other targets: `make sim` (the bench in Verilator, with the probes), `make
sim-4state`, `make gds`, `make eco` (the late change on the base's spare
cells, in metal alone), `make handoff` (GDS, LEF, Liberty and SPEF at three
corners, netlist, SDC of each mode and the pin order of both revisions, into
`build/handoff/`), `make image`, `make hold-buffers`, `make
memory-gate-paths`, `make model` (Murphi, outside CI; needs Debian's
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
