g1: memory clock gates, where they join the tree
================================================

Release 2.0 gates each memory clock pin by its access (Fatsia-CPE
specification, Memory clock gating). The RTL of commit fc780f1 puts an ICGx4
in front of each of the 26 clock pins. Three builds then placed the gates'
clock inputs on the tree in different ways. Each is ``make gds`` on the
working tree that commit f5d5f89 holds, the two settings below aside (g1a
with eight threads, g1b and g1c side by side with seven each; g1c built again
with eight gave the same final slack and hold buffers), and each was judged after the tree and timing repair (the stage
``4_cts``) and at the flow's final report, since a gate's enable budget
exists only once its clock input hangs on the built tree; placement alone,
with ideal clocks, says nothing of it. The gates stood 2.1 to 2.9 um from
their pins in every build (the attach stage's log).

* g1a: the gate fed one buffer level above the nearest ungated leaf, where
  the buffer that it replaces was fed up to release 1.1
  (``MACRO_CLOCK_ADVANCE = 1``), ``ICGx4_ASAP7_75t_R``.
* g1b: as g1a with the LVT gate ``ICGx4_ASAP7_75t_L``.
* g1c: the RVT gate fed two buffer levels above that leaf
  (``MACRO_CLOCK_ADVANCE = 2``), which commit f5d5f89 keeps.

Run s9 (release 1.1, commit 86f2269) is the base before the gates. Hold
buffers are counted by ``make hold-buffers`` on the routed DEF, by the class
of endpoint that each chain of them serves. The gates' slack comes from
``scripts/memory_gate_paths.tcl`` (``make memory-gate-paths``) on the final
netlist and its parasitics with the functional constraints. Clock arrivals
are the mean over the 26 memory clock pins and over the registers, at FF,
from the same netlist and parasitics; the gate's delay is from its clock
input to the memory pin, the mean over the 26 (in run s9, the buffer's).

.. list-table::
   :header-rows: 1

   * - figure
     - s9, ungated
     - g1a, RVT, one level
     - g1b, LVT, one level
     - g1c, RVT, two levels
   * - worst setup / hold after the tree and repair (flow's estimate)
     - +44.1 / +15.0 ps
     - +52.2 / +15.0 ps
     - +43.0 / +15.0 ps
     - +47.6 / +14.7 ps
   * - worst setup at the flow's final report
     - +123.3 ps
     - +148.2 ps
     - +79.4 ps
     - +145.0 ps
   * - hold buffers in all
     - 1,643
     - 1,920
     - 1,638
     - 1,204
   * - on memory data inputs
     - 878
     - 1,094
     - 1,041
     - 414
   * - on register data inputs
     - 162
     - 433
     - 189
     - 427
   * - on scan data inputs
     - 412
     - 355
     - 394
     - 348
   * - on output ports
     - 181
     - 0
     - 0
     - 0
   * - worst gate enable setup at SS
     - no gate
     - +159.0 ps (``u_stage_buf.u_low_sram``)
     - +144.5 ps (``u_cpl_store.g_macro[4]``)
     - +169.1 ps (``u_stage_buf.u_low_sram``)
   * - worst memory input hold at FF
     - not taken
     - +19.7 ps
     - +29.1 ps
     - +15.8 ps
   * - memory clock arrival at FF, mean (range)
     - 198.7 ps (190.0 to 204.0)
     - 216.8 ps (208.0 to 226.7)
     - 191.0 ps (180.9 to 201.7)
     - 211.7 ps (184.2 to 237.3)
   * - register clock arrival at FF, mean
     - 199.2 ps
     - 211.5 ps
     - 194.3 ps
     - 215.1 ps
   * - driver of the memory pin, FF / SS
     - BUFx4 (LVT) 39.6 / 75.3 ps
     - not taken
     - 34.1 / 66.3 ps
     - 44.5 / 92.3 ps

The classes with fewer than ten buffers in every build (memory address and
enable inputs, and chains that serve two classes) are left out of the table;
they make up the rest of each total.

g1a was also judged by the sign-off command's timing and power checks alone
(``signoff run signoff/fatsia_cpe.toml --only timing,power``): setup +147.5
ps, hold +8.7 ps, every timing check passed, and 93.42 mW on the workload,
29.42 mW of it by Liberty. g1c was judged by its power, ir and goals checks
(``--only power,ir,goals``): 93.26 mW, 29.26 mW by Liberty against the goal
of 48 mW, and a static drop of 1.40% (9.8 mV) on the worse rail, against
2.37% in run s9; ``goals`` failed there only on the figures of the checks
that the selection left out.

Reading
-------

Fed where the buffer was, the RVT gate clocked the memories 5.3 ps after the
registers on average at FF, where the buffer had clocked them 0.5 ps ahead,
and hold repair added 216 buffers on memory data inputs. The LVT gate is
faster than the buffer and brought the count back to run s9's, but the
worst setup at the final report fell to +79.4 ps. Two levels above the leaf,
the RVT gate clocks most memories ahead of their registers again: hold
buffers on memory data inputs fell to 414 and the total to 1,204, 27% fewer
than in run s9, while the worst enable kept 169.1 ps of setup slack at SS
and the worst setup at the final report +145.0 ps. The memories' input hold
at FF, +15.8 ps at worst, is met with the margin of the flow's hold repair.
g1c is kept. No enable came near the 30 to 40 ps budget that the plan's
review feared, so no registered superset of an access term was needed.

The counts on register data inputs and output ports move between builds
with the tree and the placement, which every one of these changes alters;
they were not traced further.
