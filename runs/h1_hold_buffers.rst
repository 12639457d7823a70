h1: hold buffers by cause
=========================

The routed block of run s2 carried 6,776 hold buffers, 14% of its 47,299
placed cells. ``make hold-buffers`` (``scripts/hold_buffers.tcl``) follows
each buffer through further hold buffers and combinational cells to the
endpoints that it serves, and sums its delay at the fast corner with the
flow's extraction. A buffer whose chain reaches several classes is counted
under the first of macro pins, output ports, scan data inputs, register data
inputs.

.. list-table:: Run s2 (commit 46c4af0), before
   :header-rows: 1

   * - endpoint class
     - buffers
     - delay (ps, FF)
   * - macro write data (``wd_in``, ``wdata_in``)
     - 3,297
     - 51,705
   * - macro address
     - 62
     - 1,278
   * - macro enables
     - 12
     - 191
   * - scan data inputs (``SI``)
     - 2,960
     - 51,527
   * - register data inputs
     - 445
     - 7,295
   * - total
     - 6,776
     - 111,996

The buffers are BUFx2 and BUFx4 at about 15 to 21 ps each: the platform's
list of weak cells bars the kit's delay cells (``HB1xp67`` to ``HB4xp67``).

Causes
------

Memories. The memories' inputs ask 50 ps of hold, 55 ps with the derate,
and each memory was clocked by a copy of the leaf buffer next to it, so at
the same time as the registers that feed it. A register's clock-to-output
of about 40 ps at FF left each of about 2,800 memory inputs short. Setup at
those inputs was at least 150 ps at SS in run s2 (write data 155 ps, address
168 ps, the register file's read data 150 ps), so the memories can be
clocked earlier.

Scan links. Of 9,378 scan links (``QN`` to the next flop's ``SI``), 4,139 joined
two flops of one leaf and needed 6 buffers; 2,243 joined two leaves behind
the same clock gate and needed 152; 2,996 joined branches of different clock
gates and needed 2,350. Location alone ordered the chains, and the 39 gated
branches of the tree arrive up to about 40 ps apart at FF.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - placed cells
     - setup after the tree (ps, flow)
   * - s2
     - base
     - 6,776
     - 47,299
     - +58.8
   * - h1
     - memories fed one tree level above their nearest leaf; delay cells
       free for hold repair
     - 4,445
     -
     - +71.6
   * - h2
     - as h1, two levels
     - 4,406
     -
     - +42.0
   * - h3
     - as h1; chains ordered by clock gate within their stripes
     - 1,784
     - 41,576
     - +68.1

Two levels (h2) saved only 39 buffers more and cost 30 ps of setup, so one
level is kept. In h3 the memory data buffers fell to 804, of which most now
serve memories whose data come from registers behind clock gates, and the
scan data buffers to 416; 47 scan links still cross clock gates. The total
wire length rose 0.3% (605,702 um to 607,294 um), the detailed router ended
with 0 violations, and the last global route pass had 32 edges over
adjusted capacity, all with free tracks (31 in s2).

``signoff run --only timing`` on h3 (commit 4f00e0c with the RTL of run s2)
passed every item: setup +92.8 ps at SS, hold +11.1 ps at FF (s2: +87.4 and
+11.7). The scan shift simulation passed through all eight chains, and the
floorplan check passed.

.. list-table:: h3 by endpoint class
   :header-rows: 1

   * - endpoint class
     - buffers
     - delay (ps, FF)
   * - macro write data
     - 804
     - 31,369
   * - macro address, enables, mask
     - 7
     - 209
   * - scan data inputs
     - 416
     - 7,502
   * - register data inputs
     - 557
     - 9,671
   * - total
     - 1,784
     - 48,750

Result
------

The changes of h3 stand in the flow. With the done-write queue's RTL (run s3,
the same layout as release run s4) the block holds 1,650 hold buffers among
42,649 placed cells, against 6,776 among 47,299 in s2, and they add 52.8 ns
of delay at FF against 112.0 ns:

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - s2 (46c4af0)
     - s3 (d73991f)
   * - hold buffers
     - 6,776
     - 1,650
   * - placed cells
     - 47,299
     - 42,649
   * - power on the workload (sign-off)
     - 93.75 mW
     - 93.24 mW
   * - setup slack (sign-off, SS)
     - +87.4 ps
     - +128.2 ps
   * - hold slack (sign-off, FF)
     - +11.7 ps
     - +8.2 ps

.. list-table:: s3 by endpoint class (``make hold-buffers``)
   :header-rows: 1

   * - endpoint class
     - buffers
     - delay (ps, FF)
   * - macro write data
     - 947
     - 39,488
   * - macro address and enables
     - 21
     - 704
   * - output ports
     - 69
     - 875
   * - scan data inputs
     - 370
     - 6,864
   * - register data inputs
     - 243
     - 4,906
   * - total
     - 1,650
     - 52,837

The setup gain over s2 is mostly the RTL's (the forward registers take the
compare off the decision stage); the port nets are now kept from repair, so
hold on the output ports is padded after their buffers (69 buffers). The
memory write data remain the largest class: their data come from registers
behind clock gates, which the tree clocks up to about 40 ps after the
ungated leaf that feeds the memory's clock.
