Fatsia-CPE integration notes
============================

The chip places four copies of ``fatsia_cpe``, one beside each 200GbE port.
Each copy is a flat hard block with its own outline, pins, power mesh and
clock trees. This document gives what chip integration needs beyond the
interface: the pin order, the clock and reset hook-up, the power model that
the block was signed off with, and the SRAM power assumptions.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
   * - west
     - ``cap_in_*``, ``rsp_out_*``
     - capsule input above the response output, each bus in bit order
   * - east
     - ``cmd_out_*``, ``cpl_in_*``
     - command output above the completion input, each bus in bit order
   * - north
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_*``
     - clocks at the middle of the edge, register port and scan beside them
   * - south
     - none
     -

The exact pin positions are in the hand-off LEF, which is built from the
routed database.

Clocks and resets
-----------------

``clk`` is the 850 MHz core clock and ``reg_clk`` the 100 MHz register clock;
the two are asynchronous. Both resets may be asserted and released at any
time, each alone; their synchronizers are inside the block. After ``rst_n``
rises, firmware polls ``STATUS.INIT_DONE``, programs the queue contexts,
makes sure the backend holds no command sent before the reset, and sets
``CTRL.ENABLE``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on an M8 and M9 mesh.
Sign-off feeds the mesh from the chip's bump array: one VDD and one VSS bump
in every 50 um by 50 um tile, each modelled as source points every 2 um on the
M9 straps of its net that lie under a 16 um square bump. Tiles are counted
from the die's lower-left corner; the VDD bump is centred at a quarter of the
tile's width and height and the VSS bump at three quarters, so that the bumps
of one net stand 50 um apart and those of the two nets alternate. The points
are written from the routed DEF by ``scripts/bump_sources.py``. The static IR drop limit of 3%
of the supply is shared as 1.5% for the M8 and M9 mesh and 1.5% for the via
stacks and the rails; the chip's own drop above the bumps comes on top.

SRAM power assumptions
----------------------

The specification asks for at least 2 mW for each 64-bit-wide macro and 4 mW
for each wider one. Liberty gives each macro clock pin 1.345 pJ on each clock
edge, 2.29 mW at 850 MHz, and the macro clocks are never gated, so
that part is drawn every cycle. Sign-off adds to each macro's Liberty power
only the share that Liberty lacks:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - Liberty clock power (mW)
     - added (mW)
     - assumed at least (mW)
   * - fakeram_256x64
     - 8
     - 2.29
     - 0
     - 2
   * - fakeregfile_128x64
     - 4
     - 4.57 (two clock pins)
     - 0
     - 2
   * - fakeram_256x128
     - 8
     - 2.29
     - 1.72
     - 4
   * - fakeram7_64x256
     - 2
     - 2.29
     - 1.72
     - 4

The macros draw about 77 mW together. Their Liberty has one typical corner
only, so every figure that passes through a macro is an estimate.
