p1 and p2: digest adders at placement
=====================================

The first synthesis of the full RTL at four ways gave 31,054 cells with 8,823
registers and 25,533 um2 of area, macros included. Placed at 55.0%
utilization, one endpoint missed setup:

.. code-block:: text

   Startpoint u_cap_parser.beat_q[121]   Endpoint u_cap_parser.crc_q[11]
   slack -69.4 ps (WNS = TNS)

The header digest of a 32-byte beat went through four full-adder sum outputs
(``FAx1``), which synthesis had used for XOR trees; their sum output is slow
at the slow corner. Barring ``FAx1`` in synthesis (``tools/synth.tcl``)
turned the same trees into XOR gates.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - p1
     - 31,054
     - 25,533
     - -69.4
     - -69.4
     - 55.0%
   * - p2
     - 32,314
     - 25,697
     - +103.8
     - 0
     - 55.3%

After p2 the closest endpoints are in the capsule parser (``crc_q[8]`` at
+103.8 ps, ``cnt_digest_err`` at +113.5 ps), then the posting unit's
read-forward register at +150.8 ps and the context register file's read
address at +158.7 ps. The trial global route of p2 left 3 gcell edges over
capacity, each with free tracks nearby, at 17.7% usage; the tightest spot is
in the tag channel at 101%. Both runs stopped at placement, so clock tree,
hold and routing were not judged.
