r1: power grid and constant outputs
===================================

Sign-off of the routed design of commit 2696b1e (``--only timing,layout``)
failed the static drop: VDD 47.9% (335 mV at tag macro 0) and VSS 120%
(840 mV at the SQ register file), with feed points at the bump-array model
of ``doc/integration.rst``. It also failed ``structure``: the 88 constant-low
response bits shared one net with one tie cell, so they were read as one net
with several drivers and not as constant outputs.

Diagnosis
---------

* The grid generator stops a core grid's straps at the macros' keep-outs.
  M8 straps existed only in macro-free columns and in three full-width rows
  at the core's edges, so an M9 strap over a memory column met the rest of
  the grid only at the top and bottom edges, through up to 270 um of M9.
* Once M8 crossed the columns, what was left was lateral: the voltage files
  of the sign-off run (``ir/VSS.voltage.csv``) showed the west logic column
  and the register files 17 to 22 mV down while the logic beside the
  nearest VSS bumps was at 5 mV; the register files draw most of that
  current. M8 at a 5.4 um pitch carried it.
* The placer's buffer removal joined the per-port buffers of the constant
  outputs, and the net left on the tie cells kept the name of a port that it
  no longer carried (``scan_out[0]``, ``rsp_out_data[0]``).

Runs
----

Each row is the flow to GDS (under two minutes at eight threads) and
``signoff run --only power,ir`` (about ten minutes) on it; power was 93.6 to
93.8 mW in each. Router violations were 0 in each row except the second.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - VDD drop
     - VSS drop
   * - r1a
     - M8 across the memory columns, 0.288 um straps every 5.4 um
     - 5.16% (tag macro 4)
     - 4.19% (CQ register file 0)
   * - r1b
     - M8 pair every 1.62 um (six rows); same-net landings bridged, which
       removed 146 M8 spacing markers of the router at the new pieces
     - passed
     - 3.15% (SQ register file 1)
   * - r1c
     - M8 straps 0.40 um wide
     - passed
     - 3.64%: more gaps round the other net's stacks over the memories, and
       the channels lost feed; not kept
   * - r1d
     - 0.288 um again; the other net's memory stacks in the way of a new
       piece taken out (1,047 stacks) instead of a gap
     - passed
     - 3.50% (SQ register file 1): the register files lost stacks; not kept
   * - r1e
     - M9 pairs per column by STRAP_PITCH 8 um, rounded
     - 3.0013% (channel logic)
     - passed
   * - r1f
     - per column one pair for each whole 8 um; a check that the grid has as
       many VDD as VSS M9 straps (on r1e's rounding it stopped the flow:
       ``M9 straps: 21 of VDD and 23 of VSS``, the grid generator had
       dropped two VDD straps of the 20 um channel without an error)
     - 1.21% (CQ register file 1)
     - 2.38% (SQ register file 1)

In the same runs, ``structure`` passed after each constant output port got a
tie cell of its own (``flow/constant_ports.tcl``) and the nets named after
ports that they no longer carry were renamed; ``electrical`` passed after
repair of slew kept a margin of 10% (two hold-buffer nets had been 11 ps over
the 320 ps limit once extracted).

The whole sign-off run on the committed flow follows in the table of
``runs/README.rst``.
