s12: the base at the 1 GHz grade against run s10
=================================================

Run s10 (commit 5759ece, release 2.0) is the base closed at 850 MHz; run t1
timed its routed layout at 1.000 ns (``runs/t1_failing_list.rst``); run s12
(``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 67ee713)
is the base of the 1 GHz grade. Run s11, the same make on commit b8cd48d,
passed the base and failed the late change's ``frozen`` check only, since
its exceptions still named release 2.0's spares (fixed in 67ee713); its
layout equals run s12's. Figures are sign-off's (``report.json``) unless the
source says otherwise. Run s12's routed DEFs equal those of run u4
(``runs/u1_speed_grade_layouts.rst``) byte for byte, so the figures of the
own reports run on u4 (hold buffers, endpoint listing) hold for s12.

.. list-table::
   :header-rows: 1

   * - figure
     - s10 at 1.176 ns
     - s10 timed at 1.000 ns (t1)
     - s12 at 1.000 ns
     - source
   * - setup slack ``func`` SS, TT, FF
     - +140.8, +265.2, +330.6 ps
     - -32.3 ps at SS (23 endpoints); TT, FF not timed
     - +39.0, +143.7, +193.1 ps
     - ``slack``; t1 by ``scripts/timing_endpoints.tcl``
   * - setup slack ``shift`` SS, TT, FF
     - +558.2, +679.4, +744.3 ps
     - as s10 (the shift clock is unchanged)
     - +568.9, +687.7, +749.1 ps
     - ``slack``
   * - hold slack, both modes, SS, TT, FF
     - +35.4, +20.3, +10.2 ps
     - +5.9 ps at FF (own timing)
     - +16.1, +15.8, +4.3 ps
     - ``slack``
   * - setup endpoints below 0 ps at SS, by class
     - none
     - port input into a clock-gate enable 10, register counters 8,
       posting context 1, other 4
     - none
     - t1; s12 by ``scripts/timing_endpoints.tcl`` on sign-off's
       parasitics
   * - hold endpoints below +10 ps at FF, by class
     - not listed
     - port input into a register 3
     - port input into a register: 4 by sign-off's order of reading
       (parasitics before constraints, below), all ``cap_in_data`` into the
       parser's beat register, +4.2 to +9.5 ps
     - ``scripts/timing_endpoints.tcl``
   * - SLVT and LVT shares of the kit cells
     - 3.04%, not recorded
     - as s10
     - 10.24% (4,571), 16.37% (7,306)
     - ``make vt-share``
   * - hold buffers
     - 1,204
     - as s10
     - 1,646 (576 on scan links, 759 on register data, 310 on memory data)
     - ``make hold-buffers`` (s12: run u4's equal layout)
   * - placed cells; cells at synthesis
     - 42,968; 34,129
     - as s10
     - 44,629; 34,801
     - ``placement``, ``size``
   * - cell area, utilization
     - 6,888 um2, 56.8%
     - as s10
     - 7,063 um2, 57.2%
     - ``placement``
   * - ``power_mw``, ``liberty_power_mw`` (goal at most 48 mW)
     - 93.26 mW (64 mW added), 29.26 mW
     - not run
     - 110.00 mW (75.42 mW added), 34.58 mW
     - ``power``, ``goals``
   * - memories, their gates, other cells (Liberty)
     - 15.61, 0.08, 13.58 mW
     - not run
     - 17.55, 0.09, 16.95 mW
     - ``scripts/memory_power.py``
   * - clock network power, leakage
     - 2.84 mW, 2.86 mW
     - not run
     - 3.84 mW, 2.90 mW
     - ``power``
   * - static drop VDD, VSS
     - 0.89%, 1.40%
     - not run
     - 1.04% (7.25 mV), 1.67% (11.7 mV)
     - ``ir``
   * - clock: skew over all registers, at the port registers (limit),
       insertion at SS
     - 55.0 ps, 29.3 ps (58.8), 350 ps
     - as s10
     - 63.4 ps, 41.5 ps (50.0), 329 ps
     - ``clocks``
   * - DRC, router violations
     - 0, 0
     - as s10
     - 0, 0
     - ``drc``, ``routing``

Power rose from 29.3 to 34.6 mW by Liberty, about the 18% of the clock, with
the clock network at 3.84 mW against 2.84 mW; the judged power rose with the
11.42 mW added to the memory assumptions. The drop rose on both rails in
proportion.

Own timing and sign-off
-----------------------

``scripts/read_routed.tcl``, which the project's timing scripts share, reads
the constraints before the parasitics, so the register that the constraints'
helper picks as the mean clock arrival, to which the port delays count, is
chosen on unextracted clocks. On run s12's layout that made the endpoint
listing read +9.4 ps at SS and -1.2 ps at FF at the port inputs, where
sign-off reads +39.0 ps and +4.3 ps; a copy that reads the parasitics first
gave +39.0 ps and +4.2 ps. Run t1's figures and the port skew and memory
gate reports of runs u4 and s12 were made with the first order; their port
path figures are therefore pessimistic by up to about 30 ps in setup and 5.5
ps in hold, and the fixed order is listed as open work in the README.

Five worst endpoints of run s12
-------------------------------

From sign-off's path reports by ``scripts/worst_paths.py``; the lines are
fanout, capacitance (fF), slew, delay and time (ns). Run s10's are in
``runs/g2_gated_base.rst`` and run t1's worst path of each class in
``runs/t1_failing_list.rst``.

::

   setup at SS (5 of 20 endpoints in the reports)
     +39.0 ps  u_cpl_rx.queue_issue[2]$_DFFE_PP_ -> u_lookup.retry_hit_q$_DFF_P_  (group clk; func/SS/setup.rpt)
         0.0315    0.0018    0.3618 ^ u_cpl_rx.queue_issue[2]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
         3    6.7742    0.0301    0.0557    0.4175 ^ u_cpl_rx.queue_issue[2]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
         ...
         1    1.2504    0.0242    0.0130    1.2072 ^ _61225_/Y (AOI21x1_ASAP7_75t_SL)
         1    9.3019    0.0228    0.0221    1.2293 ^ rebuffer11116/Y (BUFx6f_ASAP7_75t_SL)
         0.0267    0.0052    1.2345 ^ u_lookup.retry_hit_q$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
     +46.9 ps  cpl_in_data[118] -> u_cpl_rx.g_queue[5].retry$_DFF_P_  (group clk; func/SS/setup.rpt)
         0.5900    0.9459 v input external delay
         1    0.8256    0.0154    0.0018    0.9477 v cpl_in_data[118] (in)
         ...
         8    4.6027    0.0444    0.0241    1.1331 v _61198_/Y (NOR2x1_ASAP7_75t_SL)
         1    0.5095    0.0201    0.0638    1.1969 v hold10193/Y (HB2xp67_ASAP7_75t_R)
         0.0201    0.0000    1.1970 v u_cpl_rx.g_queue[5].retry$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
     +53.2 ps  cpl_in_valid -> u_cpl_rx.queue_tail[1]$_DFFE_PP_  (group clk; func/SS/setup.rpt)
         0.5900    0.9459 ^ input external delay
         1    4.4217    0.0275    0.0111    0.9570 ^ cpl_in_valid (in)
         ...
         1    0.6002    0.0189    0.0351    1.1853 ^ _60614_/Y (AND4x1_ASAP7_75t_L)
         1    0.5932    0.0152    0.0194    1.2046 ^ _60615_/Y (AO21x1_ASAP7_75t_L)
         0.0152    0.0000    1.2046 ^ u_cpl_rx.queue_tail[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
     +54.5 ps  cpl_in_valid -> u_cpl_rx.queue_checked[7]$_DFFE_PP_  (group clk; func/SS/setup.rpt)
         0.5900    0.9459 ^ input external delay
         1    4.4217    0.0275    0.0111    0.9570 ^ cpl_in_valid (in)
         ...
         4    1.8916    0.0241    0.0348    1.1649 v _60618_/Y (AO21x1_ASAP7_75t_L)
         1    0.5485    0.0149    0.0380    1.2029 v _61132_/Y (AO32x1_ASAP7_75t_L)
         0.0149    0.0000    1.2029 v u_cpl_rx.queue_checked[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     +57.5 ps  cpl_in_valid -> u_cpl_rx.queue_checked[2]$_DFFE_PP_  (group clk; func/SS/setup.rpt)
         0.5900    0.9459 ^ input external delay
         1    4.4217    0.0275    0.0111    0.9570 ^ cpl_in_valid (in)
         ...
         8    4.7964    0.0272    0.0272    1.1301 v _60611_/Y (AND2x2_ASAP7_75t_SL)
         1    0.6177    0.0204    0.0687    1.1988 v _61118_/Y (AO332x1_ASAP7_75t_R)
         0.0204    0.0000    1.1989 v u_cpl_rx.queue_checked[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

   hold at FF (5 of 10 endpoints in the reports)
     +4.3 ps  cap_in_data[61] -> u_cap_parser.beat_q[61]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1865 v input external delay
         1    7.5941    0.0171    0.0082    0.1947 v cap_in_data[61] (in)
         1    4.7112    0.0403    0.0302    0.2249 v input313/Y (HB1xp67_ASAP7_75t_R)
         0.0408    0.0024    0.2273 v u_cap_parser.beat_q[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     +8.3 ps  cap_in_data[38] -> u_cap_parser.beat_q[38]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1865 v input external delay
         1   11.7775    0.0231    0.0148    0.2013 v cap_in_data[38] (in)
         1    4.2363    0.0131    0.0287    0.2300 v input287/Y (BUFx4_ASAP7_75t_R)
         0.0149    0.0024    0.2324 v u_cap_parser.beat_q[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +9.4 ps  cap_in_data[154] -> u_cap_parser.beat_q[154]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1865 v input external delay
         1    4.3292    0.0120    0.0047    0.1911 v cap_in_data[154] (in)
         1    6.6580    0.0559    0.0340    0.2251 v input160/Y (HB1xp67_ASAP7_75t_R)
         0.0566    0.0032    0.2283 v u_cap_parser.beat_q[154]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     +9.6 ps  cap_in_data[62] -> u_cap_parser.beat_q[62]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1865 v input external delay
         1    9.8490    0.0211    0.0111    0.1976 v cap_in_data[62] (in)
         1    4.2275    0.0158    0.0219    0.2195 v input314/Y (BUFx2_ASAP7_75t_R)
         1    0.6121    0.0052    0.0174    0.2369 v hold14155/Y (BUFx2_ASAP7_75t_R)
         0.0052    0.0000    0.2369 v u_cap_parser.beat_q[62]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     +10.3 ps  cap_in_data[42] -> u_cap_parser.beat_q[42]$_DFF_P_  (group clk; func/FF/hold.rpt, shift/FF/hold.rpt)
         0.0000    0.1865 v input external delay
         1    2.4871    0.0089    0.0026    0.1891 v cap_in_data[42] (in)
         ...
         1    1.7683    0.0167    0.0158    0.2234 ^ rebuffer7731/Y (INVx1_ASAP7_75t_R)
         1    3.0383    0.0192    0.0133    0.2367 v rebuffer7732/Y (INVx1_ASAP7_75t_R)
         0.0193    0.0009    0.2376 v u_cap_parser.beat_q[42]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
