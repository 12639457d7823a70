b2: reset latency
=================

The bench's reset runs (commit 3d142ae) failed on every reset:

.. code-block:: text

   core_reset: rst_n low for 20 edges: outputs high at 2 of them from the
               second edge on (cap_in_ready 1 cpl_in_ready 1 ...)
   reg_reset:  reg_ack high at the 3rd reg_clk edge after the fall

Each reset pin is taken by two flops of its own clock, since no ASAP7 scan
flop has an asynchronous reset, so a domain enters reset at the third edge
with the pin low. The interface had not stated that latency, and the bench
had allowed one edge. The interface now states it (Resets: a domain enters
reset at the third rising edge of its clock at which the pin is low, and a
transfer accepted in the two cycles before is lost with it), and the bench
judges the outputs from the fourth edge. Both runs pass since commit 6e7a16b.
