Runs u1 to u5: layouts of the 1 GHz grade
=========================================

What was run
------------

``make gds PNR_THREADS=8`` and ``make eco PNR_THREADS=8`` on the working
tree, each run after the last from the stage that its change touched, with
the RTL of commit 1682eea (u1 to u4) and the flow scripts as they stood at
each run; the flow scripts of u4 are those of the commit that adds this
record. Timing is the flow's own (placement and global-route estimates,
then the final report on its extraction, SS with OCV and the 35 ps of
uncertainty in the 1000 ps period); the ECO figures are the change stage's
own on global routes (``flow/eco_change.tcl``) and, for u4, ``make
eco-paths``. Placement timing at every run is -245.1 ps (u5: -303.2 ps) at
the scan outputs, against an ideal clock before the tree; after the tree the
port delays count from the mean clock arrival and those paths pass.

.. list-table::
   :header-rows: 1

   * - run
     - change from the run before
     - setup after the tree, global route, final (ps)
     - the late change's spares
     - decided
   * - u1
     - the RTL of the 1 GHz grade (commit 1682eea) through the flow of
       release 2.0 at 1000 ps
     - not kept, +21.7, +33.5
     - the placer pulled ``decision_send`` and ``alloc_pending`` toward their
       loads: spares 93 and 102 um from them, -26.7 and -86.5 ps on global
       routes
     - the late change's registers must stand together
   * - u2
     - the event register and the four decision registers placed side by
       side after global placement, spare anchors beside them with x4 gates,
       one clock leaf after the tree
     - not kept, +15.2, +35.3
     - ``decision_send``'s spare taken 51.7 um away (+39.8 ps), since the
       change took the spare nearest the centre of all the pins it joins and
       ``cnt_retry_hit``, which carries the event, stood apart
     - the change takes the spare nearest the registers it feeds, and
       ``cnt_retry_hit`` joins the group
   * - u3
     - both
     - +9.0, +17.1, +31.8
     - 2.4 to 5.1 um from their registers; +203.3 to +347.4 ps of setup and
       +98.5 ps of hold at least on global routes
     - kept; SLVT 10.48%
   * - u4
     - threshold-voltage swaps first: after the tree a setup pass that only
       swaps flavours (6,655 cells, worst -300.0 to -156.8 ps before sizing),
       then the full repair
     - +14.4, +25.3, +33.0
     - 2.9 to 5.0 um; +95.2 to +464.3 ps of setup and +104.7 ps of hold at
       least on global routes; after routing, +130.4 to +480.7 ps of setup
       and +231.9 ps of hold (``make eco-paths``)
     - kept: the layout of release 3.0's flow
   * - u5
     - u4 with a copy of ``cap_in_ready`` and ``cpl_in_ready`` enabling the
       parser's beat gate and the completion queue's slot gates, so that the
       port registers drive only the ports and their own logic
     - +13.5, +11.7, +21.2
     - not read
     - port skew 60.1 ps at ``u_cap_parser.beat_index_q[1]`` against the
       limit of 50 ps: not kept

Run u4
------

The own reports on u4's routed base (flow extraction):

* ``make endpoints ENDPOINT_SETUP_PS=150 ENDPOINT_HOLD_PS=15``: 1,597 setup
  endpoints below +150 ps at SS, the worst +8.9 ps (``cpl_in_data[118]``
  into a completion queue slot's retry bit, whose gated clock arrives 90 ps
  ahead of the mean); by class: port input into a register 1,324 (worst
  +8.9), memory clock gate enable 8 (+128.1), lookup 24 (+33.9 at
  ``retry_hit_q``, the event register, and +62.0 at the per-way age order),
  posting context 3 (+145.0), register counters 51 (+78.7), other 187
  (+75.7); none in port input into a clock gate's enable, output port,
  memory output, crossing and reset, or the late change. The four registers
  that the late change rewires are not listed, so each has more than 150 ps.
* ``make port-skew``: the port registers of ``clk`` within 46.3 ps of their
  mean insertion delay of 341.7 ps (limit 50.0 ps), the farthest
  ``u_cap_parser.cap_in_ready``; ``reg_clk`` 1.4 ps.
* ``make memory-gate-paths``: worst enable +128.1 ps at SS (a completion
  store gate), worst memory input hold +70.8 ps.
* ``make shared-leaf``: the six registers on one leaf (``SHARED LEAF
  PASS``); ``make shared-leaf-bad`` refuses ``decision_send`` clocked from
  the port.
* ``make vt-share``: SLVT 4,571, LVT 7,306, RVT 32,752 cells, SLVT 10.24%.
* ``make hold-buffers``, against run s10's routed base read by the same
  script:

  .. list-table::
     :header-rows: 1

     * - kind
       - run s10
       - run u4
     * - memory data inputs
       - 420
       - 310
     * - memory address and enable inputs
       - 8
       - 0
     * - register data
       - 428
       - 759
     * - scan links
       - 348
       - 576
     * - output port
       - 0
       - 1
     * - total
       - 1,204
       - 1,646

  Register data rose by 331. Counted in the routed netlists as registers
  whose D pin a hold buffer drives, 133 of the rise lie in the capsule
  parser (113 in run s10, 246 in run u4), whose beat register now takes
  ``cap_in_data`` straight from the port where a select stood before (94 of
  its 256 bits in run s10, 235 in run u4), and 61 in the completion queue's
  slots (474, 535); the rest was not traced. Scan links rose by 228; the
  plan expected faster cells to cut the clock-to-output that held those
  links at +12.1 to +13.7 ps in run s10, and this was not traced link by
  link either.
