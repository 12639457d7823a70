s13: completions after ENABLE is cleared, and the memories' check derate
=======================================================================

Run s13 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8
PNR_THREADS=8`` on a clean clone of commit b353c2a, then ``make release`` on
the same build. Against release 3.0 (run s12, commit 67ee713) it carries two
changes: completions are discarded only from a core reset until
``CTRL.ENABLE`` is first set (commit dc9db1c; ``runs/b8_enable_in_flight.rst``),
and the memories' setup and hold checks carry the 10% derate, so that every
memory pin asks 55 ps in place of the typical Liberty's 50 ps (commit
b353c2a). Both revisions were laid out again from their sources. The routed
DEFs of both revisions equal those of run w1 (the same sources built before
the commit, 8 threads) byte for byte, so the own reports run on w1 (hold
buffers, endpoint listing) hold for s13.

Figures are sign-off's (``report.json``; s12's from ``runs/signoff.csv`` of
commit 15ed6e7 and ``runs/s12_speed_grade.rst``) unless the source says
otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - s12 (release 3.0)
     - s13
     - source
   * - setup slack ``func`` SS, TT, FF
     - +39.0, +143.7, +193.1 ps
     - +27.3, +140.7, +189.8 ps
     - ``slack``
   * - setup slack ``shift`` SS, TT, FF
     - +568.9, +687.7, +749.1 ps
     - +568.1, +688.0, +751.7 ps
     - ``slack``
   * - hold slack, both modes, SS, TT, FF
     - +16.1, +15.8, +4.3 ps
     - +18.4, +12.5, +7.4 ps
     - ``slack``
   * - library hold at a memory data pin, FF
     - 50.00 ps
     - 55.00 ps (``u_stage_buf.u_high_sram.u_macro/wd_in[57]``)
     - the timer's path report on w1's layout with ``constraints/func.sdc``
   * - worst memory input hold, FF; SS
     - not recorded; not recorded
     - +17.6 ps (``u_stage_buf.u_high_sram.u_macro/wd_in[57]``); +83.5 ps
     - ``make memory-gate-paths``
   * - worst memory clock gate enable setup, SS
     - +128.1 ps
     - +151.8 ps
     - ``make memory-gate-paths``
   * - port register skew, ``clk``
     - 41.5 ps (own check 46.3 ps)
     - 21.4 ps (own check 32.1 ps)
     - ``clocks``; ``make port-skew``
   * - clock skew over all registers; insertion at SS
     - 63.4 ps; 329 ps
     - 51.4 ps; 320.6 ps
     - ``clocks``
   * - hold buffers
     - 1,646
     - 2,294: 851 on register data, 510 on scan links, 380 on memory data,
       545 whose chains end at ``cmd_out`` outputs (527 on
       ``cmd_out_data``, 10 on ``cmd_out_tag``, 8 on ``cmd_out_qid``), 8
       others
     - ``make hold-buffers`` on w1; the ports by the routed DEF
   * - SLVT share of the kit cells
     - 10.24%
     - 15.12%
     - ``make vt-share``
   * - cells at synthesis; placed cells; cell area
     - 34,801; 44,629; 7,063 um2
     - 34,399; 45,773; 7,241 um2
     - ``size``, ``placement``
   * - utilization
     - 57.2%
     - 57.5%
     - ``placement``
   * - ``power_mw``; ``liberty_power_mw``
     - 110.00; 34.58 mW
     - 110.51; 35.09 mW (memories 17.55, their gates 0.09, other cells 17.45)
     - ``power``; ``scripts/memory_power.py``
   * - static drop VDD; VSS
     - 1.04%; 1.67%
     - 1.11%; 1.68%
     - ``ir``
   * - late change
     - metal-only, 4 spares, 11 nets rerouted; setup +39.2, hold +4.3 ps
     - metal-only, 4 of 642 spares, 10 nets rerouted; setup +27.3, hold +7.4 ps
     - ``frozen``, ``slack``; ``make eco-cells``
   * - coverage; mutants
     - 100%, 99.2%; 96.7%, 80.0%
     - 100%, 99.2%; 96.7%, 80.0% (the same five survivors)
     - ``coverage``, ``mutants``

The setup slack at SS fell by 11.7 ps. The derate raises the memories' setup
requirement by 5 ps, and the repair spent its margin there; the worst setup
path of s13 was not compared path by path with s12's.

Hold buffers rose by 648. Run w3, release 3.0's RTL with b353c2a's
constraints at the same 8 threads, gave 2,390 hold buffers, 362 of them on
``cmd_out`` and ``rsp_out`` outputs, where release 3.0 had one; so the derate
brought the output buffers in, not the RTL change, though the path from one
to the other was not traced. The router's timing inserted them at global
route (``5_1_grt.log``: 545 endpoints below its hold margin, 1,287 buffers).
On the final layout the router's timing reads ``cmd_out_data[437]`` with an
output reference of 206.1 ps at FF, against 178.5 ps in the timer that
sign-off uses, and holds it at +43.2 ps against sign-off's +70.8 ps, each with
its 16 ps buffer; without the buffer both would stay above the flow's 15 ps
margin. Run w2 (the new RTL with release 3.0's constraints) ran at 4 threads,
so its 3,102 hold buffers are not comparable cell by cell.

The hand-off view check (``make handoff-views``) failed in this run: the
setup arc that it compared across corners, ``cpl_in_valid``'s, read -27.5,
-29.1 and -26.7 ps at slow, typical and fast. That input goes straight into a
register, so its arc is the clock insertion less a short data path, and the
corners can cross; the clock to output of ``cmd_out_valid`` (521.0, 381.9,
301.6 ps) shows the views apart. Commit b3a3767 compares
``rsp_out_ready``'s setup arc instead (59.7, 31.8, 19.6 ps), whose data path
sets it; ``make handoff-views`` was run again on the same build after
``make release``.
