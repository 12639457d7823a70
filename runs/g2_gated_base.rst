g2: the base with gated memory clocks, before and after
=======================================================

Run s9 (release 1.1, commit 86f2269) is the base with every memory clocked in
every cycle; run s10 (commit 5759ece) the base with the memory clock gates of
release 2.0 (Fatsia-CPE specification, Memory clock gating). Each is a whole
``make signoff SIGNOFF_RECORD=--record`` on a clean clone. The figures are
sign-off's (its ``report.json``) unless the source column says otherwise.
Power by memory kind and the clock pins' share of cycles with an edge come
from ``scripts/memory_power.py`` on each run's ``power`` instance list and the
activity that its ``power`` check used; ``liberty_power_mw`` is the sign-off
power less what the locked limits add to the memories (17.2 mW in run s9,
64 mW in run s10). Hold buffers are counted by ``make hold-buffers``, placed
cells by kind from the routed DEF by instance name.

.. list-table::
   :header-rows: 1

   * - figure
     - s9, ungated
     - s10, gated
     - source
   * - power on the workload, sign-off (``power_mw``)
     - 93.25 mW
     - 93.26 mW
     - ``power``
   * - by Liberty alone (``liberty_power_mw``, goal at most 48 mW)
     - 76.05 mW
     - 29.26 mW
     - ``power``, ``goals`` (run s10)
   * - tags, 8 x 256x64: Liberty power, clock pins' share of cycles
     - 19.42 mW, 1.000
     - 9.10 mW, 0.436
     - ``scripts/memory_power.py``
   * - records, 8 x 256x128
     - 19.35 mW, 1.000
     - 1.52 mW, 0.026
     - ``scripts/memory_power.py``
   * - contexts, 4 x 128x64 (8 clock pins)
     - 18.84 mW, 1.000
     - 2.48 mW, 0.106 (read 0.142 and 0.063, write 0.149 and 0.070)
     - ``scripts/memory_power.py``
   * - staging, 2 x 64x256
     - 5.01 mW, 1.000
     - 2.51 mW, 0.443
     - ``scripts/memory_power.py``
   * - the 26 memory clock gates
     - none
     - 0.08 mW
     - ``scripts/memory_power.py``
   * - all other cells
     - 13.43 mW
     - 13.58 mW
     - ``scripts/memory_power.py``
   * - static drop, VDD
     - 1.20% (8.4 mV, at a context register file)
     - 0.89% (6.2 mV, at a tag macro)
     - ``ir``
   * - static drop, VSS
     - 2.37% (16.6 mV, at a context register file)
     - 1.40% (9.8 mV, at a context register file)
     - ``ir``
   * - setup slack, SS
     - +133.2 ps
     - +140.8 ps
     - ``slack``
   * - hold slack, FF
     - +9.8 ps
     - +10.2 ps
     - ``slack``
   * - worst memory clock gate enable, SS; worst memory input hold, FF
     - no gate
     - +169.1 ps (``u_stage_buf.u_low_sram``); +15.8 ps
     - ``make memory-gate-paths``
   * - hold buffers
     - 1,643 (878 on memory data inputs)
     - 1,204 (414 on memory data inputs)
     - ``make hold-buffers``
   * - placed cells
     - 42,620
     - 42,968
     - ``placement``
   * - of them: logic at synthesis and its ties, spare cells, clock tree,
       hold buffers, port buffers, other repair buffers, scan buffers
     - 33,909, 612, 1,058, 1,643, 1,068, 4,026, 304
     - 33,984, 636, 1,062, 1,204, 1,158, 4,620, 304
     - routed DEF
   * - cell area, utilization
     - 6,855 um2, 56.7%
     - 6,888 um2, 56.8%
     - ``placement``
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - ``drc``, ``routing``
   * - clock: skew over all registers, skew at the port registers, insertion
     - 36.0 ps, 15.0 ps, 317 ps
     - 55.0 ps, 29.3 ps, 350 ps
     - ``clocks``
   * - timed endpoints
     - 45,082
     - 41,844
     - ``slack``

The saving is in the memories' clock pins: the 59.5 mW that the 26 pins drew
in every cycle falls to about 12.4 mW (2.29 mW for each pin and its share of
cycles), and the other cells draw within 0.2 mW of what they drew before. The memories' share of the drop falls with it at
the register file column, which was the hot spot: VSS drops 2.37% there in
run s9 and 1.40% in run s10, though sign-off now adds 64 mW of assumed
memory power in place of 17.2 mW.

The gates clock the memories ahead of their registers, two buffer levels
above the nearest leaf (``runs/g1_memory_clock_gates.rst``), and hold repair
took 439 buffers fewer than in run s9. Timing repair took 594 more buffers
elsewhere and the spare cell stage placed two more groups on the new
placement, so the block holds 348 placed cells more. The clock tree is built
on that new placement, and its skew at the port registers is 29.3 ps against
15.0 ps (the limit is 58.8 ps); the tree itself was not tuned for it.
Sign-off times 3,238 endpoints fewer: in the shift mode the gates hold every
memory clock off, so the memories' input pins are not timing endpoints there.

Late change on the gated base
-----------------------------

The metal-only ECO of release 1.1 was made again by ``make eco`` on the
gated base's routed database in run s10. It took the same four spares
(``spare_1_or2``, ``spare_2_or2``, ``spare_2_and2``, ``spare_2_inv_2``) and
routed the 10 nets whose pins changed again. Sign-off's ``frozen`` check
found 0 cells added, moved, removed or resized and ``base_layers`` unchanged,
and ``make eco-cells`` found no cell or fill cell changed, 4 of 636 spares
used. Its bench, the re-execution tests included, passed on the gated
design, as did its equivalence with the patched RTL, the 16 caught and 2
listed mutants of the change, scan shift through every chain and the
four-state reset check (``runs/s10_release.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - s9, ungated
     - s10, gated
     - source
   * - power on the workload; by Liberty alone
     - 93.27 mW; 76.1 mW
     - 93.33 mW; 29.33 mW
     - ``power``, ``goals``
   * - static drop, VDD and VSS
     - 1.20%, 2.37%
     - 0.89%, 1.40%
     - ``ir``
   * - setup, hold slack
     - +91.4 ps, +9.8 ps
     - +52.2 ps, +10.2 ps
     - ``slack``
   * - through the spares: worst setup at SS, worst hold at FF
     - +83.2 ps, +78.1 ps
     - +39.1 ps, +92.2 ps
     - ``make eco-paths``

The late change's worst setup path runs from a tag entry register through
``spare_2_or2`` to ``decision_send`` (below). The spare's OR gate takes 86.8
ps of it at SS and its wires 6.2 ps; in the base that register is not among
the five worst endpoints, which start at +140.8 ps. The path keeps +52.2 ps
at sign-off and +39.1 ps in ``make eco-paths``; the 13 ps between the two
timers' figures were not traced. Run s9 had +83.2 ps there in ``make
eco-paths``.

Worst endpoints
---------------

From sign-off's path reports (``scripts/worst_paths.py`` over both modes,
each endpoint once at its worst); the reports hold five paths for each path
group. None of the memory clock gates is among them; their worst enable,
+169.1 ps, stands in the first table. The worst hold endpoints are port
inputs and scan links (a flop's QN to the next flop's SI).

Run s9::

   setup at SS (5 of 20 endpoints in the reports)
     +133.2 ps  u_lookup.forward_done[0]$_DFFE_PP_ -> u_lookup.decision_way[0]$_DFFE_PP_  (group clk; func/SS/setup.rpt)
         0.0389    0.0012    0.3501 ^ u_lookup.forward_done[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         9    6.6778    0.1132    0.1364    0.4865 ^ u_lookup.forward_done[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         ...
         1    0.7145    0.0195    0.0309    1.3003 v _41373_/Y (OA331x1_ASAP7_75t_SL)
         1    0.6192    0.0180    0.0359    1.3362 v _41374_/Y (AO21x1_ASAP7_75t_R)
         0.0180    0.0001    1.3363 v u_lookup.decision_way[0]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)
     +138.8 ps  u_lookup.forward_done[0]$_DFFE_PP_ -> u_lookup.decision_way[1]$_DFFE_PP_  (group clk; func/SS/setup.rpt)
         0.0389    0.0012    0.3501 ^ u_lookup.forward_done[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         9    6.6778    0.1132    0.1364    0.4865 ^ u_lookup.forward_done[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         ...
         1    0.5532    0.0164    0.0407    1.2928 v _41376_/Y (AO331x1_ASAP7_75t_L)
         1    0.8836    0.0191    0.0346    1.3274 v _41377_/Y (AO32x1_ASAP7_75t_L)
         0.0191    0.0001    1.3275 v u_lookup.decision_way[1]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
     +144.0 ps  cpl_in_valid -> u_cpl_rx.g_queue[0].u_queue_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9310 ^ input external delay
         1    1.4220    0.0158    0.0032    0.9342 ^ cpl_in_valid (in)
         ...
         4    2.7959    0.0226    0.0355    1.0374 ^ _40681_/Y (AND2x2_ASAP7_75t_SL)
         2    6.2448    0.0729    0.0492    1.0867 ^ _40682_/Y (AND3x1_ASAP7_75t_SL)
         0.0731    0.0024    1.0890 ^ u_cpl_rx.g_queue[0].u_queue_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     +146.3 ps  u_regs.counter_q[1][0]$_DFF_P_ -> u_regs.counter_q[1][31]$_DFF_P_  (group clk; func/SS/setup.rpt)
         0.0367    0.0007    0.3501 ^ u_regs.counter_q[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         4    2.4969    0.0518    0.1059    0.4561 v u_regs.counter_q[1][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         ...
         1    0.5448    0.0148    0.0501    1.2540 ^ _53013_/Y (XOR2x2_ASAP7_75t_R)
         1    0.5465    0.0143    0.0291    1.2831 ^ _53014_/Y (AND2x2_ASAP7_75t_R)
         0.0143    0.0000    1.2831 ^ u_regs.counter_q[1][31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +150.5 ps  cpl_in_valid -> u_cpl_rx.g_queue[1].u_queue_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9310 ^ input external delay
         1    1.4220    0.0158    0.0032    0.9342 ^ cpl_in_valid (in)
         ...
         4    2.7959    0.0226    0.0355    1.0374 ^ _40681_/Y (AND2x2_ASAP7_75t_SL)
         2    5.1445    0.0626    0.0442    1.0816 ^ _40683_/Y (AND3x1_ASAP7_75t_SL)
         0.0629    0.0027    1.0843 ^ u_cpl_rx.g_queue[1].u_queue_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   hold at FF (5 of 10 endpoints in the reports)
     +9.8 ps  cpl_in_data[105] -> u_cpl_rx.g_queue[7].cqe[105]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1769 v input external delay
         1    0.7782    0.0067    0.0007    0.1776 v cpl_in_data[105] (in)
         2    7.0163    0.0171    0.0150    0.1926 v input308/Y (BUFx3_ASAP7_75t_R)
         2    1.7337    0.0166    0.0271    0.2197 v hold10295/Y (HB1xp67_ASAP7_75t_R)
         0.0166    0.0001    0.2198 v u_cpl_rx.g_queue[7].cqe[105]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +11.0 ps  cpl_in_data[79] -> u_cpl_rx.g_queue[7].cqe[79]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1769 v input external delay
         1    0.7492    0.0067    0.0007    0.1776 v cpl_in_data[79] (in)
         2    6.5526    0.0216    0.0177    0.1953 v input406/Y (BUFx2_ASAP7_75t_R)
         1    0.5816    0.0082    0.0237    0.2190 v hold10294/Y (HB1xp67_ASAP7_75t_R)
         0.0082    0.0000    0.2191 v u_cpl_rx.g_queue[7].cqe[79]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +11.4 ps  cap_in_qid[2] -> u_cap_parser.qid_q[2]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1769 v input external delay
         1    5.0517    0.0131    0.0061    0.1831 v cap_in_qid[2] (in)
         1    6.1441    0.0520    0.0330    0.2160 v input294/Y (HB1xp67_ASAP7_75t_R)
         0.0528    0.0034    0.2194 v u_cap_parser.qid_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +11.6 ps  cpl_in_data[50] -> u_cpl_rx.g_queue[5].cqe[50]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1769 v input external delay
         1    2.9460    0.0098    0.0032    0.1802 v cpl_in_data[50] (in)
         1    0.6062    0.0078    0.0141    0.1943 v input375/Y (HB1xp67_ASAP7_75t_R)
         8   16.2697    0.0250    0.0186    0.2129 v rebuffer7195/Y (BUFx5_ASAP7_75t_R)
         0.0440    0.0114    0.2243 v u_cpl_rx.g_queue[5].cqe[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +11.7 ps  cpl_in_data[44] -> u_cpl_rx.g_queue[4].cqe[44]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1769 v input external delay
         1    4.9272    0.0129    0.0060    0.1829 v cpl_in_data[44] (in)
         2    9.3108    0.0299    0.0227    0.2056 v input368/Y (BUFx2_ASAP7_75t_R)
         1    0.5818    0.0060    0.0252    0.2308 v hold10563/Y (BUFx2_ASAP7_75t_R)
         0.0060    0.0000    0.2309 v u_cpl_rx.g_queue[4].cqe[44]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)

Run s10::

   setup at SS (5 of 20 endpoints in the reports)
     +140.8 ps  cmd_out_ready -> u_stage_buf.u_spare_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9652 v input external delay
         1    4.4872    0.0257    0.0101    0.9754 v cmd_out_ready (in)
         ...
         2    1.7174    0.0312    0.0239    1.0853 ^ _40313_/Y (INVx1_ASAP7_75t_L)
         2   10.4816    0.0400    0.0373    1.1226 ^ _40314_/Y (AND3x4_ASAP7_75t_SL)
         0.0431    0.0061    1.1288 ^ u_stage_buf.u_spare_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     +146.7 ps  cpl_in_valid -> u_cpl_rx.g_queue[6].u_queue_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9652 ^ input external delay
         1    9.3576    0.0483    0.0249    0.9901 ^ cpl_in_valid (in)
         ...
         8    5.4491    0.0264    0.0289    1.0399 ^ _40326_/Y (AND3x4_ASAP7_75t_SL)
         2   13.2460    0.0827    0.0627    1.1027 ^ _40335_/Y (AND4x2_ASAP7_75t_SL)
         0.0865    0.0099    1.1126 ^ u_cpl_rx.g_queue[6].u_queue_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     +149.7 ps  cmd_out_ready -> u_stage_buf.u_head_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9652 v input external delay
         1    4.4872    0.0257    0.0101    0.9754 v cmd_out_ready (in)
         ...
         2    0.9000    0.0168    0.0385    1.0345 v _40294_/Y (OA21x2_ASAP7_75t_R)
         1    8.9626    0.0658    0.0848    1.1194 v _40295_/Y (AO32x2_ASAP7_75t_R)
         0.0672    0.0055    1.1249 v u_stage_buf.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     +151.2 ps  cpl_in_valid -> u_cpl_rx.g_queue[5].u_queue_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9652 ^ input external delay
         1    9.3576    0.0483    0.0249    0.9901 ^ cpl_in_valid (in)
         ...
         8    5.4491    0.0264    0.0289    1.0399 ^ _40326_/Y (AND3x4_ASAP7_75t_SL)
         2   12.0023    0.0768    0.0603    1.1003 ^ _40334_/Y (AND4x2_ASAP7_75t_SL)
         0.0795    0.0082    1.1084 ^ u_cpl_rx.g_queue[5].u_queue_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     +151.4 ps  cpl_in_valid -> u_cpl_rx.g_queue[4].u_queue_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9652 ^ input external delay
         1    9.3576    0.0483    0.0249    0.9901 ^ cpl_in_valid (in)
         ...
         8    5.4491    0.0264    0.0289    1.0399 ^ _40326_/Y (AND3x4_ASAP7_75t_SL)
         2   11.7076    0.0751    0.0598    1.0997 ^ _40333_/Y (AND4x2_ASAP7_75t_SL)
         0.0775    0.0076    1.1073 ^ u_cpl_rx.g_queue[4].u_queue_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   hold at FF (5 of 10 endpoints in the reports)
     +10.2 ps  cpl_in_data[98] -> u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1945 v input external delay
         1    0.6558    0.0066    0.0006    0.1951 v cpl_in_data[98] (in)
         4    5.1010    0.0454    0.0368    0.2319 v input433/Y (HB2xp67_ASAP7_75t_R)
         0.0458    0.0024    0.2343 v u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +11.5 ps  cpl_in_data[86] -> u_cpl_rx.g_queue[1].cqe[86]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1945 v input external delay
         1    0.6373    0.0066    0.0006    0.1950 v cpl_in_data[86] (in)
         2    3.6628    0.0321    0.0228    0.2178 v input420/Y (HB1xp67_ASAP7_75t_R)
         1    0.6409    0.0088    0.0219    0.2397 v hold10767/Y (HB1xp67_ASAP7_75t_R)
         0.0088    0.0000    0.2398 v u_cpl_rx.g_queue[1].cqe[86]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
     +12.1 ps  spare_19_flop -> u_lookup.queue_cid[43]$_DFFE_PP_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0172    0.0004    0.1990 ^ spare_19_flop/CLK (SDFHx1_ASAP7_75t_R)
         1    1.6299    0.0188    0.0389    0.2379 v spare_19_flop/QN (SDFHx1_ASAP7_75t_R)
         0.0188    0.0004    0.2384 v u_lookup.queue_cid[43]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
     +13.3 ps  u_tag_table.g_macro[2].read_address[2]$_DFF_P_ -> u_sweeper.g_lane[2].address[2]$_DFFE_PP_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0127    0.0008    0.2058 ^ u_tag_table.g_macro[2].read_address[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.1969    0.0218    0.0401    0.2459 v u_tag_table.g_macro[2].read_address[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         0.0218    0.0001    0.2460 v u_sweeper.g_lane[2].address[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
     +13.7 ps  u_stage_buf.spare_data[130]$_DFF_P_ -> u_stage_buf.spare_data[180]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0116    0.0005    0.1893 ^ u_stage_buf.spare_data[130]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.4147    0.0173    0.0367    0.2261 v u_stage_buf.spare_data[130]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         0.0173    0.0002    0.2263 v u_stage_buf.spare_data[180]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

Run s10, late change::

   setup at SS (5 of 20 endpoints in the reports)
     +52.2 ps  u_tag_table.g_macro[7].entry[6]$_DFF_P_ -> u_lookup.decision_send$_DFF_P_  (group clk; func/SS/setup.rpt)
         0.0238    0.0006    0.3848 ^ u_tag_table.g_macro[7].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    8.2472    0.1115    0.1377    0.5224 v u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         ...
         4   10.9022    0.1160    0.0547    1.2917 ^ _59986_/Y (AOI21x1_ASAP7_75t_SL)
         1    9.7706    0.0821    0.0868    1.3786 ^ spare_2_or2/Y (OR2x2_ASAP7_75t_R)
         0.0835    0.0062    1.3848 ^ u_lookup.decision_send$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +90.0 ps  u_tag_table.g_macro[7].entry[6]$_DFF_P_ -> u_lookup.alloc_pending$_DFFE_PP_  (group clk; func/SS/setup.rpt)
         0.0238    0.0006    0.3848 ^ u_tag_table.g_macro[7].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    8.2472    0.1115    0.1377    0.5224 v u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         ...
         4   10.9022    0.1160    0.0547    1.2917 ^ _59986_/Y (AOI21x1_ASAP7_75t_SL)
         1    4.7301    0.0440    0.0713    1.3631 ^ spare_1_or2/Y (OR2x2_ASAP7_75t_R)
         0.0443    0.0021    1.3651 ^ u_lookup.alloc_pending$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
     +132.8 ps  u_tag_table.g_macro[7].entry[6]$_DFF_P_ -> u_lookup.cnt_replay$_DFF_P_  (group clk; func/SS/setup.rpt)
         0.0238    0.0006    0.3848 ^ u_tag_table.g_macro[7].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    8.2472    0.1115    0.1377    0.5224 v u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         ...
         1    0.5953    0.0244    0.0237    1.3155 v spare_2_inv_2/Y (INVx2_ASAP7_75t_R)
         2    2.1806    0.0195    0.0395    1.3549 v spare_2_and2/Y (AND2x2_ASAP7_75t_R)
         0.0196    0.0004    1.3554 v u_lookup.cnt_replay$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
     +132.8 ps  u_tag_table.g_macro[7].entry[6]$_DFF_P_ -> u_lookup.decision_replay$_DFF_P_  (group clk; func/SS/setup.rpt)
         0.0238    0.0006    0.3848 ^ u_tag_table.g_macro[7].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    8.2472    0.1115    0.1377    0.5224 v u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         ...
         1    0.5953    0.0244    0.0237    1.3155 v spare_2_inv_2/Y (INVx2_ASAP7_75t_R)
         2    2.1806    0.0195    0.0395    1.3549 v spare_2_and2/Y (AND2x2_ASAP7_75t_R)
         0.0196    0.0004    1.3553 v u_lookup.decision_replay$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
     +140.8 ps  cmd_out_ready -> u_stage_buf.u_spare_gate.u_icg  (group clk; func/SS/setup.rpt)
         0.5900    0.9652 v input external delay
         1    4.4872    0.0257    0.0101    0.9754 v cmd_out_ready (in)
         ...
         2    1.7174    0.0312    0.0239    1.0853 ^ _40313_/Y (INVx1_ASAP7_75t_L)
         2   10.4816    0.0400    0.0373    1.1226 ^ _40314_/Y (AND3x4_ASAP7_75t_SL)
         0.0431    0.0061    1.1288 ^ u_stage_buf.u_spare_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   hold at FF (5 of 10 endpoints in the reports)
     +10.2 ps  cpl_in_data[98] -> u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1945 v input external delay
         1    0.6558    0.0066    0.0006    0.1951 v cpl_in_data[98] (in)
         4    5.1010    0.0454    0.0368    0.2319 v input433/Y (HB2xp67_ASAP7_75t_R)
         0.0458    0.0024    0.2343 v u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +11.5 ps  cpl_in_data[86] -> u_cpl_rx.g_queue[1].cqe[86]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1945 v input external delay
         1    0.6373    0.0066    0.0006    0.1950 v cpl_in_data[86] (in)
         2    3.6628    0.0321    0.0228    0.2178 v input420/Y (HB1xp67_ASAP7_75t_R)
         1    0.6409    0.0088    0.0219    0.2397 v hold10767/Y (HB1xp67_ASAP7_75t_R)
         0.0088    0.0000    0.2398 v u_cpl_rx.g_queue[1].cqe[86]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
     +12.1 ps  spare_19_flop -> u_lookup.queue_cid[43]$_DFFE_PP_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0172    0.0004    0.1990 ^ spare_19_flop/CLK (SDFHx1_ASAP7_75t_R)
         1    1.6299    0.0188    0.0389    0.2379 v spare_19_flop/QN (SDFHx1_ASAP7_75t_R)
         0.0188    0.0004    0.2384 v u_lookup.queue_cid[43]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
     +13.3 ps  u_tag_table.g_macro[2].read_address[2]$_DFF_P_ -> u_sweeper.g_lane[2].address[2]$_DFFE_PP_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0127    0.0008    0.2058 ^ u_tag_table.g_macro[2].read_address[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.1969    0.0218    0.0401    0.2459 v u_tag_table.g_macro[2].read_address[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         0.0218    0.0001    0.2460 v u_sweeper.g_lane[2].address[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
     +13.7 ps  u_stage_buf.spare_data[130]$_DFF_P_ -> u_stage_buf.spare_data[180]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0116    0.0005    0.1893 ^ u_stage_buf.spare_data[130]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.4147    0.0173    0.0367    0.2261 v u_stage_buf.spare_data[130]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         0.0173    0.0002    0.2263 v u_stage_buf.spare_data[180]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
