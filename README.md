# Fatsia-CPE

Fatsia-CPE is an NVMe-oF target command capsule engine with retry suppression,
for ASAP7 at 850 MHz. It takes NVMe/TCP command capsules from the transport,
looks each command up in a 2,048-entry, 4-way outstanding table, replays the
stored completion of a command that has already completed, drops a duplicate
still in flight, and sends every new command to the backend with an 11-bit
tag. Completions return by tag and leave as response capsules with their
header digest. The block is flat, with 22 SRAM macros, and the chip carries
four copies.

![placed layout](doc/layout.png)

## Status

The full RTL, the testbench and the flow through global placement are done.
Clock tree, routing and the whole sign-off run are in progress; the design is
**not signed off**. Open items stand in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 850 MHz at SS with 5% OCV | placed WNS +103.8 ps, TNS 0 (ideal clocks) | flow run of commit ec15f67, `3_place` |
| command rate | one every 3 cycles | 3.000 cycles | bench `workload`, commit 6e7a16b |
| completion rate | one every 2 cycles | 1.835 cycles | bench `workload`, commit 6e7a16b |
| new-command latency | at most 9 cycles | 6 cycles | bench, all runs, commit 6e7a16b |
| duplicate latency | at most 13 cycles | 10 cycles | bench, all runs, commit 6e7a16b |
| utilization | 56% | 55.3% at placement | flow run of commit ec15f67 |
| outline | about 1.5:1, taller than wide | 184.0 x 270.0 um core (1.47:1) | `flow/config.mk` |
| SLVT share | at most 28% of cells | 3.2% at placement | `scripts/vt_share.py` |
| static IR drop | 3% per rail | not yet measured | |
| setup and hold, routed | no negative slack | not yet measured | |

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
OpenROAD with the OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`, Yosys,
Python 3, and the four tools named in `tools/README.rst`.

Test command (what CI runs):

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
four-state reset check, synthesis and the flow through global placement, the
floorplan check and its failing case, the equivalence proof of the placed
netlist against the RTL, the early sign-off of constraints and taps on the
placed design, and the SLVT share.

Other targets: `make sim` (the bench in Verilator), `make place`, `make route`,
`make gds`, `make signoff` (every stage from a clean checkout, then the whole
sign-off run), `make model` (Murphi, outside CI).
