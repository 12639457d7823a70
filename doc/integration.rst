Fatsia-CPE integration notes
============================

The chip places four copies of ``fatsia_cpe``, one beside each 200GbE port.
Each copy is a flat hard block with its own outline, pins, power mesh and
clock trees. Two revisions of the block are delivered, the base and the
revision with the late change, and both have the same outline, pins, macros,
power grid and clock tree. This document gives what chip integration needs
beyond the interface (Fatsia-CPE interface): the revisions and how to choose
between them, the hand-off views, the pin order, the clock and reset
hook-up, and the power model that the block was signed off with.

Revisions
---------

The revisions differ in one lookup outcome. A capsule whose queue and CID
match a done entry with the same signature, younger than the reconnect
window, is replayed in both revisions unless the stored status is an error
with Do Not Retry clear. For that status they differ as follows.

.. list-table::
   :header-rows: 1

   * - revision
     - outcome
     - counters
     - views
   * - base
     - replayed: a response capsule with the stored completion
     - ``CNT_REPLAY`` and ``CNT_RETRY_HIT``
     - ``build/handoff/base``
   * - late change
     - re-executed: sent at ``cmd_out`` with the entry's own tag, with no
       response capsule for this capsule, and the new execution's completion
       posted as usual
     - ``CNT_RETRY_HIT`` at the decision and ``CNT_CMD_SENT`` when the
       command leaves ``cmd_out``, not ``CNT_REPLAY``
     - ``build/handoff/eco``

The rules where a re-execution meets resends, CID reuse, the sweeper and
repeated completions are given in the interface document (Fatsia-CPE
interface, Late change: re-execution). Ports, register map, timing at the
ports and power stay as in the base. The late change is a metal-only ECO on
the base's routed database: it joins four spare gates of the base to its
nets and adds, moves, removes or resizes no cell, so the macros, pins, grid,
clock tree, placement and fill are the base's, and only the routing layers
differ. The two revisions therefore have the same outline and pin order,
which ``make handoff`` compares, and their timing views differ only where the
change touched the wiring. Release 1.1 (commit da88928) is the last release
whose memories are clocked in every cycle, and release 1.0.3 (commit
19a3544) the last whose base carries no spare cells; its late change placed
four new gates.

The base ships until the customer's host-driver team approves the late
change. Both revisions carry the same cell name, so the chip takes the views
of one revision for all four copies. No register tells the revisions apart,
so software can tell them only by the counters above.

Hand-off views
--------------

``make handoff`` builds the views of each revision named in
``HANDOFF_REVISIONS`` (default ``base eco``) into ``build/handoff/REVISION``.
Each revision is built in a make of its own. A revision whose inputs are
missing fails with the names of the missing files and the step that makes
them, and the other revisions are still built. Every revision built after the
first must have the first one's pin order, or the target fails.

.. list-table::
   :header-rows: 1

   * - revision
     - inputs (make variables)
     - made by
   * - base
     - ``HANDOFF_ODB_base``, the router's database
       ``build/fatsia_cpe/flow/results/asap7/fatsia_cpe/base/6_final.odb``,
       and ``HANDOFF_DEF_base``, ``HANDOFF_NETLIST_base`` and
       ``HANDOFF_GDS_base`` in ``build/fatsia_cpe/final``
     - ``make gds``
   * - eco
     - ``HANDOFF_ODB_eco``, ``HANDOFF_DEF_eco``, ``HANDOFF_NETLIST_eco`` and
       ``HANDOFF_GDS_eco``, the files ``fatsia_cpe.odb``, ``.def``, ``.v``
       and ``.gds`` in ``build/fatsia_cpe_eco/final``
     - the ECO stage

``HANDOFF_BASE_BUILD`` and ``HANDOFF_ECO_BUILD`` move all inputs of a
revision at once. ``HANDOFF_THREADS`` (default 4) gives each session its
threads. The views are written by the scripts ``flow/handoff_*.tcl`` and
checked by ``scripts/pin_order.py`` and ``scripts/check_views.py``. Each
revision's folder holds these files:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``fatsia_cpe.gds``
     - layout with the cells and macros merged, as signed off
   * - ``fatsia_cpe.def``
     - routed database, with fill, taps and the power grid
   * - ``fatsia_cpe.v``
     - routed netlist without physical cells (45,795 instance statements in
       the base of run s13, 22 of them macros)
   * - ``fatsia_cpe.lef``
     - abstract of 186.192 um by 272.160 um, with the signal pins on M4
       (west and east) and M5 (north) and ``VDD`` and ``VSS`` on the M9
       straps. Every layer from M1 to M9 is closed over the whole outline,
       so the chip routes to the pins only and never across the block.
   * - ``fatsia_cpe_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the block at each corner (library
       ``fatsia_cpe_REVISION_CORNER``, cell ``fatsia_cpe``)
   * - ``fatsia_cpe_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed signal nets
   * - ``fatsia_cpe_func.sdc``, ``fatsia_cpe_shift.sdc``
     - constraints of each mode, as read on the routed design
   * - ``fatsia_cpe_pins.csv``
     - pin order: edge, layer, position of the pin's centre along its edge
       from the die's lower-left corner (um), port and direction
   * - ``check.log``, ``logs/``
     - the checks of the views, a log of each step, and ``steps.txt`` with
       each step's wall time

Each Liberty view is written in a session that has only its own corner
loaded, from the functional constraints without the ``set_driving_cell``
lines. With several corners loaded, every view would take the slow corner's
clock-to-output delays. A port driver in the constraints would be counted
into every arc of the model, and the chip's own drivers add their delay
again. The view keeps the constraints' 5% on-chip variation. The
``set_max_delay`` and ``set_false_path`` exceptions written with ``-to``
(those between ``clk`` and ``reg_clk``) are not carried into the model, as
they bound paths inside the block only.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells (ASAP7, RVT, LVT and SLVT)
     - memories
     - conditions
   * - slow
     - SS
     - typical view
     - 0.63 V, 100 C
   * - typical
     - TT
     - typical view
     - 0.70 V, 25 C
   * - fast
     - FF
     - typical view
     - 0.77 V, 0 C

The memories have a typical Liberty view only. The constraints derate their
delay arcs by 10% each way and raise their setup and hold requirements by 10%
(55 ps for 50 ps), and every figure through a memory is an estimate.

Parasitics are extracted with the platform's extraction rules
(``rcx_patterns.rules`` of the ASAP7 platform), with the layer and via
resistances that the routed database keeps (17.2 ohm a cut on V1 to V3, 11.8
on V4 and V5, 8.2 on V6 and V7). The rules file holds a single model, and a
second model index is refused, so the maximum, nominal and minimum
extractions are one and the same. The three SPEF files are that extraction,
written once for each corner so that each Liberty view has its own.

The SDC of each mode is read from ``constraints/func.sdc`` or
``constraints/shift.sdc`` on the routed design with its parasitics at the
slow and fast corners, and written out whole. Each port delay then names as
its reference the clock pin of the register nearest the mean clock arrival
(``u_post.g_replay[5].entry_q[94]`` for ``clk`` and
``u_reg_if.request_address[9]`` for ``reg_clk`` in the base of run s13), so
the files need nothing outside themselves.

The views are checked as they are built. The timer reads each Liberty view
back (1,312 ports, 1,294 of them in 14 buses, so 1,326 pins with the bus
groups). ``scripts/check_views.py`` then holds the LEF's pins to the DEF's,
each by name, direction, layer and shape, the Liberty ports to the DEF's
ports and supply pins, and one clock-to-output arc (``cmd_out_valid``) and
one setup arc (``rsp_out_ready``) to slow above typical above fast, read at a
transition of 20 ps and a load of 10 fF. ``make handoff-check-bad`` gives the
check a LEF with one pin renamed and another moved by 48 nm
(``tests/cases/handoff_lef_pin_moved.sed``) and the views in the order fast,
typical, slow, and expects all of these refused. ``make pin-order-bad`` gives
the pin order a DEF with a port on the wrong edge, one on the south edge, one
inside the die, one unplaced, one of no interface, one interface missing and
a bus out of bit order (``tests/cases/pin_order_bad.def``). It also gives it
a file that is no DEF, and expects each of these refused.

The views below were built by ``make handoff`` on the build of run s13
(commit b353c2a, run again with commit b3a3767's check), at the 1 GHz core
clock, from the routed databases of both revisions. All 1,314 LEF pins equal
the DEF's in each, each Liberty view holds the 1,312 ports and both supply
pins, and the pin order of the late change equals the base's. The two arcs
that the check compares are the same in both revisions, since the ECO
touches no port path. The sign-off slack is that of the base in the same
run. Release 3.0's views (run s12) gave a clock to output of 542.7, 402.1 and
323.5 ps; at 850 MHz, release 2.0's (run s10) 545.0, 388.3 and 301.5 ps and
release 1.1's (run s9) 515.9, 370.2 and 286.1 ps. Up to release 3.0 the check
compared ``cpl_in_valid``'s setup arc (run s12: -24.1, -34.2 and -39.0 ps);
since the 1 GHz grade takes that input straight into a register, its arc is
the clock insertion less a short data path, and in run s13 its corners
crossed (-27.5, -29.1 and -26.7 ps), so the check compares
``rsp_out_ready``'s, which its data path sets.

.. list-table::
   :header-rows: 1

   * - corner
     - ``cmd_out_valid`` clock to output (ps)
     - ``rsp_out_ready`` setup (ps)
     - sign-off setup, hold slack, ``func`` (ps)
   * - slow
     - 521.0
     - 59.7
     - +27.3, +18.4
   * - typical
     - 381.9
     - 31.8
     - +140.7, +12.5
   * - fast
     - 301.6
     - 19.6
     - +189.8, +7.4

Each west and east port's arc in the slow view is held to its budget by
``make port-arcs`` (``scripts/port_arcs.py``, run s13). A neighbour on the
chip's tree is clocked with the block's registers, 330.3 ps after the clock
pin at the slow corner, and its launch and wire take the port budget outside
the block, so an input's setup arc may be at most 1,000 - 35 - outside -
330.3 ps (44.7 ps east, 164.7 ps west) and an output's clock to output at
most 1,000 - 35 - outside + 330.3 ps (705.3 ps east, 825.3 ps west). Each bus
is given by its worst bit:

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - arc (ps)
     - budget (ps)
     - margin (ps)
   * - east
     - ``cmd_out_ready`` setup
     - -26.9
     - 44.7
     - 71.6
   * - east
     - ``cpl_in_data`` setup (bit 67)
     - -37.3
     - 44.7
     - 82.0
   * - east
     - ``cpl_in_tag`` setup (bit 3)
     - -57.1
     - 44.7
     - 101.8
   * - east
     - ``cpl_in_valid`` setup
     - -27.5
     - 44.7
     - 72.2
   * - east
     - ``cmd_out_data`` clock to output (bit 494)
     - 586.5
     - 705.3
     - 118.8
   * - east
     - ``cmd_out_qid`` clock to output (bit 1)
     - 570.1
     - 705.3
     - 135.2
   * - east
     - ``cmd_out_tag`` clock to output (bit 10)
     - 560.7
     - 705.3
     - 144.6
   * - east
     - ``cmd_out_valid`` clock to output
     - 521.0
     - 705.3
     - 184.3
   * - east
     - ``cpl_in_ready`` clock to output
     - 533.1
     - 705.3
     - 172.2
   * - west
     - ``cap_in_data`` setup (bit 35)
     - -36.4
     - 164.7
     - 201.1
   * - west
     - ``cap_in_last`` setup
     - -45.6
     - 164.7
     - 210.3
   * - west
     - ``cap_in_qid`` setup (bit 3)
     - -108.0
     - 164.7
     - 272.7
   * - west
     - ``cap_in_valid`` setup
     - 23.8
     - 164.7
     - 140.9
   * - west
     - ``rsp_out_ready`` setup
     - 59.7
     - 164.7
     - 105.0
   * - west
     - ``cap_in_ready`` clock to output
     - 645.9
     - 825.3
     - 179.4
   * - west
     - ``rsp_out_data`` clock to output (bit 202)
     - 616.5
     - 825.3
     - 208.8
   * - west
     - ``rsp_out_qid`` clock to output (bit 1)
     - 552.0
     - 825.3
     - 273.3
   * - west
     - ``rsp_out_valid`` clock to output
     - 543.3
     - 825.3
     - 282.0

The arcs are read at a transition of 20 ps and a load of 10 fF. The views of
one revision take about half a minute with 4 threads.

Pin order
---------

All signal pins lie on the west, east and north edges, each bus in bit order
from its lowest bit. West and east pins are 84 nm by 24 nm on M4, north
pins 24 nm by 84 nm on M5. Positions are the pins' centres, measured along
the edge from the die's lower-left corner (y on the west and east edges, x
on the north edge). The table sums up ``fatsia_cpe_pins.csv`` of the base.
The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - from (um)
     - to (um)
     - pitch (um)
   * - west, 534 pins
     - ``rsp_out_last``, ``rsp_out_ready``, ``rsp_out_valid``,
       ``rsp_out_data[0:255]``, ``rsp_out_qid[0:7]``
     - 3.084
     - 135.564
     - 0.480 and 0.528
   * -
     - ``cap_in_last``, ``cap_in_ready``, ``cap_in_valid``,
       ``cap_in_data[0:255]``, ``cap_in_qid[0:7]``
     - 136.092
     - 268.572
     - 0.480 and 0.528
   * - east, 674 pins
     - ``cpl_in_ready``, ``cpl_in_valid``, ``cpl_in_data[0:127]``,
       ``cpl_in_tag[0:10]``
     - 3.084
     - 58.332
     - 0.384 and 0.432
   * -
     - ``cmd_out_ready``, ``cmd_out_valid``, ``cmd_out_data[0:511]``,
       ``cmd_out_qid[0:7]``, ``cmd_out_tag[0:10]``
     - 58.716
     - 268.668
     - 0.384 and 0.432
   * - north, 104 pins
     - ``scan_in[0:7]``, ``scan_en``, ``rst_n``
     - 94.188
     - 101.388
     - 0.768 and 0.816
   * -
     - ``clk``
     - 102.204
     - 102.204
     -
   * -
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_ack``,
       ``reg_rdata[0:31]``, ``scan_out[0:7]``
     - 103.020
     - 176.604
     - 0.768 and 0.816

The capsule input and response output face the transport on the west edge,
the command output and completion input face the backend dispatcher on the
east edge, and ``clk`` enters the north edge above the tag channel, where the
clock trunk runs south.

Clocks and resets
-----------------

``clk`` is the core clock, 1 GHz in the speed grade of release 3.0 (850 MHz
up to release 2.0), and ``reg_clk`` the 100 MHz register clock,
asynchronous to each other. ``clk`` drives every core register and all
22 memories, and ``reg_clk`` drives only the register port logic. Each
enters at its north pin and has its own tree inside the block. ``reg_clk``
may stop while no request is pending; the core runs without it. If it starts
after the core has left reset, hold ``rst_n`` low until ``reg_rst_n`` has been
low for four ``reg_clk`` edges, since the register port's request level is
unknown until then.

Each of the 26 memory clock pins (the four register files have two) is driven
by a clock gate of its own, an ICGx4 named ``<wrapper>.u_clk_gate.u_icg``
(``u_read_clk_gate`` and ``u_write_clk_gate`` for the register files), which
stands beside the pin and is fed from the ``clk`` tree two buffer levels
above the nearest leaf that clocks registers, so that each memory is clocked
ahead of the registers around it. A gate opens only in a cycle with an
access on its port; its enable is the access term that drives the macro's
chip, read or write enable, and its test enable is tied low, so no memory
takes a clock edge in scan shift. The gating is inside the block and changes
nothing at its ports. From release 3.0 the lookup's event register
(``u_lookup.retry_hit_q``), ``cnt_retry_hit`` and the four decision
registers that the late change rewires share one leaf of the tree, so that
the change's short paths see no skew. At the slow corner the port registers
of ``clk`` lie within 32.1 ps of their mean insertion delay of 330.3 ps, and
those of ``reg_clk`` within 1.8 ps of 112.5 ps (run s13, port skew check,
with the SDC's 5% derate; sign-off's clocks check reads 21.4 ps against the
limit of 50 ps, 5% of the period). Run s12 gave 46.3 ps of 341.7 ps (41.5 ps
by sign-off), and run s10, at 850 MHz, 32.4 ps of 361.2 ps and 1.4 ps of
94.3 ps.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The west ports have 470 ps outside the block and the
east ports 590 ps, on ``clk``, and the register port has 4 ns on ``reg_clk``.
The block's registers are clocked about one insertion delay after its clock
pin (342 ps at the slow corner), so the chip's tree should clock the
neighbours' port registers at that time. A neighbour clocked earlier or later
moves the difference between its own share of the period and the block's.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asserted asynchronously, active low, at any time and each alone, and each is
synchronized by two flops of its own clock inside the block. A reset pulse
must last at least four edges of its clock. While a domain is in reset no
port accepts a transfer, and the other domain goes on (Fatsia-CPE interface,
Resets). After ``rst_n`` rises, firmware waits for ``STATUS.INIT_DONE``,
programs the queue contexts, makes sure the backend holds no command sent
before the reset, and sets ``CTRL.ENABLE``.

The epoch and the reconnect window are counted in cycles of ``clk``:
``EPOCH_LEN`` holds the cycles of one epoch and ``WINDOW`` the epochs of the
window (Fatsia-CPE interface, Registers). The same register setting
therefore gives a window 15% shorter at a 1 GHz core clock than at 850 MHz
(1.000 ns against 1.176 ns a cycle). At the reset values, ``EPOCH_LEN`` of
65,536 cycles and ``WINDOW`` of 8 epochs:

.. list-table::
   :header-rows: 1

   * - interval
     - cycles of ``clk``
     - at 850 MHz (cycles x 1.176 ns)
     - at 1 GHz (cycles x 1.000 ns)
   * - one epoch
     - 65,536
     - 77.07 us
     - 65.54 us
   * - window
     - 8 x 65,536 = 524,288
     - 616.56 us
     - 524.29 us

Since the age of a done entry counts epoch advances, an entry stays inside
the window for more than ``WINDOW`` - 1 and at most ``WINDOW`` epochs after
it became done. Firmware that wants the 850 MHz times at 1 GHz writes ``EPOCH_LEN``
1.176 times larger, 77,070 cycles in place of the reset value's 65,536.

In the functional mode ``scan_en`` is held low. The shift mode runs both
clocks at 100 MHz with ``scan_en`` high. ``scan_in[0:6]`` and
``scan_out[0:6]`` carry the seven chains of ``clk`` flops and
``scan_in[7]`` and ``scan_out[7]`` the chain of ``reg_clk`` flops. The scan
flop has an inverted output only, so a chain of odd length returns its
input inverted: in run s13 (scan shift check) chains 1, 2, 4, 5 and 6 hold
1,373 flops and chain 7 85, and these do; chains 0 and 3 hold 1,372 and do
not. The chains of ``clk`` include the 53 spare flops. The late change adds no flop, so its
chains are the same.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on an M8 and M9 mesh,
and its pins are the M9 straps across the whole height of the core. Sign-off
feeds the mesh from the chip's bump array. Each 50 um by 50 um tile, counted
from the die's lower-left corner, holds one VDD bump centred at a quarter of
the tile's width and height and one VSS bump centred at three quarters, so
that the bumps of one net stand 50 um apart and those of the two nets
alternate. A bump is a 16 um square and feeds its net at points every 2 um
along each M9 strap of that net that passes under it.
``scripts/bump_sources.py`` writes these points from the routed DEF into
``signoff/fatsia_cpe.bumps.toml``: 24 VDD bumps with 384 points and 20 VSS
bumps with 280 points. Bumps whose square overlaps the die count, so the
column of VSS bumps centred 1.3 um beyond the east edge feeds the easternmost
VSS strap.

The static IR drop from the bumps to the cells is at most 3% of the supply on
each rail. Sign-off judges it at the power on the testbench's workload with
each memory's whole assumed power added to its Liberty figure (below). At
the 1 GHz core clock, run s13 measured 1.11% (7.74 mV) on VDD and 1.68%
(11.7 mV) on VSS on the base, at 110.5 mW, and the same within 0.01% on the
late change. The drop in the chip above the bumps adds to the block's, so
under a 3% limit at the cells the chip has 1.89% on VDD and 1.32% on VSS
left; with four
engines at 1 GHz the chip's own drop rises as well, and it should be judged
against these figures rather than against 3%.

.. list-table::
   :header-rows: 1

   * - release, core clock
     - judged power
     - block's drop, VDD and VSS
     - left to the chip under 3%, VDD and VSS
   * - 3.1, 1 GHz (run s13)
     - 110.5 mW, with 75.42 mW of memory assumptions
     - 1.11%, 1.68%
     - 1.89%, 1.32%
   * - 3.0, 1 GHz (run s12)
     - 110.0 mW, with 75.42 mW of memory assumptions
     - 1.04%, 1.67%
     - 1.96%, 1.33%
   * - 2.0, 850 MHz (run s10)
     - 93.3 mW, with 64 mW
     - 0.89%, 1.40%
     - 2.11%, 1.60%
   * - 1.1, 850 MHz (run s9), memory clocks ungated
     - 93.2 mW, with 17.2 mW
     - 1.20%, 2.37%
     - 1.80%, 0.63%

The specification assumes 2 mW for each 64-bit-wide memory and 4 mW for each
wider one, at 850 MHz. The 1 GHz grade scales them with the clock and rounds
up, 2.36 mW and 4.71 mW, which can only raise the drop judged. From release
2.0 each memory clock pin runs only in a cycle with an access (Fatsia-CPE
specification, Memory clock gating), so a memory's Liberty power follows its
activity and falls well below those figures on the workload. Sign-off
therefore adds each memory's whole assumed power to its Liberty power
(``macro_mw`` in ``signoff/fatsia_cpe.limits.toml``, 75.42 mW over the 22
memories at 1 GHz, 64 mW at 850 MHz), which counts each memory's access
energy twice and can only overstate the drop. The chip should budget each
memory at the assumed power or at its own figure for its traffic, whichever
is higher. The gated Liberty power of each memory on the workload at 1 GHz
(run s13, ``power``, from its instance list by ``scripts/memory_power.py``),
beside both assumptions and release 2.0's figure at 850 MHz:

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - width (bits)
     - share of cycles with a clock edge
     - Liberty power on the workload, each (mW)
     - assumed at 1 GHz (mW)
     - assumed at 850 MHz (mW)
     - Liberty power at 850 MHz, each (mW, run s10)
   * - fakeram_256x64
     - 8
     - 64
     - 0.429
     - 1.29 to 1.30
     - 2.36
     - 2
     - 1.13 to 1.14
   * - fakeregfile_128x64
     - 4
     - 64
     - 0.102 on average over the read and write clocks
     - 0.48 to 0.89
     - 2.36
     - 2
     - 0.44 and 0.80
   * - fakeram_256x128
     - 8
     - 128
     - 0.025
     - 0.20
     - 4.71
     - 4
     - 0.19
   * - fakeram7_64x256
     - 2
     - 256
     - 0.426
     - 1.36 and 1.47
     - 4.71
     - 4
     - 1.22 and 1.30

By Liberty alone the base draws 35.1 mW on the workload at 1 GHz (sign-off's
``liberty_power_mw``; the goal is at most 48 mW): 17.6 mW in the memories,
0.09 mW in their 26 clock gates and 17.5 mW in the other cells. Sign-off's
``power_mw``, with the 75.42 mW of assumptions, is 110.5 mW. The late change
draws the same within 0.1 mW (run s13). Release 2.0 drew 29.3 mW by Liberty
at 850 MHz and release 1.1 76.0 mW (93.2 mW with its own addition of 17.2
mW). The memories' Liberty has a typical corner only, so every power figure
that passes through a memory is an estimate, and the activity comes from the
bench's workload without cell delays.

Spare cells
-----------

The base carries 53 groups of spare cells for changes in metal alone
(Fatsia-CPE specification, Spare cells; 49 in release 3.0, 53 in release
2.0). Each group stands
in one row: a tie cell, two inverters, a buffer, NAND2, NOR2, AND2, OR2,
AOI21, OAI21 and XOR2 gates, and a scan flop. Groups 1 and 2 stand beside the
late change's registers (the lookup's event register ``retry_hit_q``,
``cnt_retry_hit`` and the decision registers ``decision_send``,
``alloc_pending``, ``decision_replay`` and ``cnt_replay``, which stand side
by side on one clock leaf) and carry an AND2x4, an OR2x4 and an INVx4 as
well; 3 and 4 stand beside the completion check and 5 and 6 beside the
posting unit's context registers. The others cover the core, so that every
point of the logic lies within 30 um of a group.

Cells are named ``spare_N_KIND``, with ``N`` the group and ``KIND`` one of
``tie``, ``inv_1``, ``inv_2``, ``buf``, ``nand2``, ``nor2``, ``and2``,
``or2``, ``aoi21``, ``oai21``, ``xor2`` and ``flop``, and in groups 1 and 2
also ``and2x4``, ``or2x4`` and ``invx4``. The group's tie net is
``spare_N_tie_low``. A spare gate is free while its output is open and its
inputs are on its tie net. The flops are clocked by ``clk`` and linked in the
scan chains like every other flop, and a free flop has its D pin on the tie
net. In OpenROAD the free gates are found by name and connection, for
example::

   foreach inst [[ord::get_db_block] getInsts] {
     if {![string match spare_* [$inst getName]]} {
       continue
     }
     set free 1
     foreach iterm [$inst getITerms] {
       set net [$iterm getNet]
       if {[$iterm isOutputSignal] && $net ne "NULL"} {
         set free 0
       }
     }
     if {$free} {
       puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
     }
   }

The gates, tie cells and tie nets are marked dont_touch, so a change must
clear the mark on a spare and its tie net before it rewires them, and set it
again on the tie net. A metal-only change takes these steps on the base's
routed database (``flow/eco_change.tcl`` is the late change's):

1. Synthesize the changed RTL and express each changed next state as the
   base's net with gates of the spares' functions added.
2. Start an incremental global route.
3. For each gate, take the free spare of its function nearest the registers
   that it feeds; disconnect its inputs from the tie net, join them
   and its output to the change's nets, and move the registers' pins to the
   new nets.
4. Destroy the wires of every net whose pins changed, the tie nets of the
   spares used included, end the incremental global route and run the
   detailed router.
5. Leave the placement and fill as they are, write the database, and run the
   extraction and the GDS merge.
6. Sign off with ``base_layers`` kept in the ``[frozen]`` table and only the
   spares used and the registers changed under ``except``, and compare the
   two routed DEFs with ``scripts/eco_cells.py --metal-only``.

A change that needs a register uses a spare flop by its D pin and its output
alone; it stays on its leaf of the clock tree and in its scan chain.
