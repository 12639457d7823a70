# Fatsia-CPE

Fatsia-CPE is an NVMe-oF target command capsule engine with retry suppression,
for ASAP7 at 850 MHz. It takes NVMe/TCP command capsules from the transport,
looks each command up in a 2,048-entry, 4-way outstanding table, replays the
stored completion of a command that has already completed, drops a duplicate
still in flight, and sends every new command to the backend with an 11-bit
tag. Completions return by tag and leave as response capsules with their
header digest. The block is flat, with 22 SRAM macros, and the chip carries
four copies.

![routed layout](doc/layout.png)

The picture is the routed block of runs s1 and s2 (`make image`, commit 46c4af0; it is byte for byte the same from either build): the macro columns
stand upright, with the signal wires of the channels between them.

## Status

**Signed off.** `make signoff` on a clean build of commit 46c4af0 (run s2:
every stage to GDS, `signoff run signoff/fatsia_cpe.toml`, then the own
checks) ended in `SIGNOFF PASS`: 29 checks passed in both modes (`func`,
`shift`) at every corner, `record` within 2% of run s1 and `goals` with the
die area, five had nothing to judge (frozen, antenna, rebuilt, levels,
faults), and every own check passed and refused its bad input
(`runs/s2_signoff.txt`). Run s1, the same design on commit ead4281 with
`--record`, wrote `runs/signoff.csv` and gave the same figures
(`runs/s1_signoff.txt`). The RTL is frozen at commit 3d142ae (unchanged
since); a change to it now needs a reason from a report, a review or a
failing test. The figures below are run s1's and equal run s2's.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS with 5% OCV and 35 ps uncertainty | setup +87.4 ps (SS), hold +11.7 ps (FF), both modes, every corner | run s1 (commit ead4281), `slack` |
| command rate | one every 3 cycles | 3.000 cycles | run s1 (commit ead4281), bench `workload` |
| completion rate | one every 2 cycles | 1.84 cycles | run s1 (commit ead4281), bench `workload` |
| new-command latency | at most 9 cycles | 6 cycles | run s1 (commit ead4281), bench, worst of all runs |
| duplicate latency | at most 13 cycles | 11 cycles (10 in the workload run) | run s1 (commit ead4281), bench, worst of all runs |
| placed cells | about 50,000 | 47,299 cells (6,776 of them hold buffers), 8,479 taps, 22 macros; 33,448 at synthesis, buffers and ties aside | run s1 (commit ead4281), routed DEF; `size` |
| utilization | 56% | 57.4% (cells, taps and macros over the core) | run s1 (commit ead4281), `scripts/outline.py` |
| outline | about 1.5:1, taller than wide | core 184.032 x 270.000 um, die 186.192 x 272.160 um (1.46:1), die area 50,674 um2 | run s1 (commit ead4281), `scripts/outline.py` |
| static IR drop | at most 3% per rail | VDD 1.21%, VSS 2.38% at the bump-array model | run s1 (commit ead4281), `ir` |
| power | (reported) | 93.8 mW on the workload, 79.9 mW of it in the macros | run s1 (commit ead4281), `power` |
| clock | skew bounded at the port registers | `clk`: 14.3 ps from the mean (limit 58.8), mean arrival 311 ps at SS; `make port-skew`: 14.8 ps and 327.9 ps at 2,218 port registers (with the SDC's 5% derate) | run s1 (commit ead4281), `clocks`; `scripts/port_skew.tcl` on the netlist of run s1 (commit ead4281) |
| routing | no signal above M7, no router violation | 0 violations, 0 opens, 0 shorts; 31 global-route edges over adjusted capacity, all with free tracks | run s1 (commit ead4281), `routing`; flow log |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | run s1 (commit ead4281), `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | run s1 (commit ead4281), `mutants`; survivors in `runs/b3_mutants.rst` |
| SLVT share | at most 28% of cells | 1.69% | `make vt-share` on the netlist of run s1 (commit ead4281) |
| scan | 8 chains, each within one clock domain | 8 of 8 chains shift (1,332 to 1,333 flops on `clk`, 85 on `reg_clk`) | `make scan-shift` on the netlist of run s1 (commit ead4281) |

The outline above is the one that the specification's 56% gives at about
1.5:1 (`doc/plan.rst`, RTL freeze and outline); `signoff/fatsia_cpe.toml`
holds it as a goal on `die_area_um2` (at most 50,675 um2), which run s2
passed.

### Open

Items that are not met, or are met only by test, stand in `signoff/pending`
under keys of the project's own (the sign-off command has no open item):

* `done_write_bound`: a command is shown done from the edge that accepts its
  response by the bench in every run, but done writes to one tag macro queue
  behind each other, so the rule is not bounded for every traffic
  (`doc/design_review.rst`, M2; `runs/b4_done_write.rst`).
* `repeat_completion`: a repeated backend completion checked after its tag
  was given to a new command is taken as that command's completion; the
  interface forbids the repeat (`doc/design_review.rst`, M1).
* `eco`: the functional ECO and the hand-off are not started.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the behavioural SRAM and clock-gate models for simulation |
| `tb/` | self-checking testbench, reference model, four-state reset check |
| `model/` | Murphi models of the retry-suppression protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and the floorplan, power grid, scan, clock tree and check scripts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Build and test

The project needs the machine's tools: the `signoff` command, Verilator,
OpenROAD and OpenSTA (`sta`) with the OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`, Yosys,
Python 3, and the four tools named in `tools/README.rst`.

Test command (what CI runs):

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
four-state reset check and its failing case, synthesis and the flow through
global placement, the floorplan check and its failing case, the equivalence
proof of the placed netlist against the RTL and its failing case, the early
sign-off of constraints and taps on the placed design, and the SLVT share
and its failing case.

Other targets: `make sim` (the bench in Verilator), `make place`, `make route`,
`make gds`, `make image`, `make signoff` (every stage from a clean checkout,
the whole sign-off run, then the own checks: four-state reset, SLVT share,
scan shift through every chain, outline and utilization, the bench's latency
and rate figures, skew and insertion delay at the port registers, each with
its failing case), `make model` (Murphi, outside CI; needs Debian's `rumur`).
The whole flow to GDS takes about two minutes at eight threads; `make
signoff` took about 50 minutes (run s2), and CI about 23 minutes.
