Fatsia-CPE specification
========================

Fatsia-CPE is an NVMe-oF target command capsule engine with retry
suppression. It takes NVMe/TCP command capsules from the transport, looks
each command up in an outstanding table, replays the stored completion of a
command that has already completed, drops a duplicate that is still in
flight, and sends every new command to the backend with an 11-bit tag.
Completions return by tag and leave as response capsules. The chip carries
four copies, one per 200GbE port, so area sets die cost.

What is seen at the ports and registers is specified in the interface
document (Fatsia-CPE interface). This document fixes the units, their
pipeline and port schedules, the memories, the clocks and the floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 1 GHz (1.000 ns), the speed grade of release 3.0 (850 MHz, 1.176 ns,
       up to release 2.0), at SS, 0.63 V, 100 C with 5% OCV; hold also at
       FF; uncertainty 35 ps setup, 10 ps hold
   * - register clock ``reg_clk``
     - 100 MHz, asynchronous to ``clk``; 4 ns input and output delay
   * - modes
     - ``func``; ``shift`` (scan shift, both clocks at 100 MHz)
   * - west ports (transport)
     - 470 ps outside the block
   * - east ports (backend dispatcher)
     - 590 ps outside the block
   * - outline
     - rectangle about 1.5:1, taller than wide, at 56% utilization
   * - layers
     - signals on M1 to M7, power grid on M8 and M9
   * - static IR drop
     - at most 3% on each rail, with each memory's whole assumed power added
       to its Liberty power: the specification's 2 mW on each 256x64 and
       128x64 and 4 mW on each 256x128 and 64x256 are for 850 MHz, and the
       1 GHz grade scales them with the clock and rounds up, 2.36 and 4.71
       mW, 75.42 mW in all (64 mW at 850 MHz)
   * - power
     - at most 48 mW on the bench's workload by Liberty alone
       (``liberty_power_mw``, the sign-off power less those 75.42 mW)
   * - SLVT share
     - at most 28% of cells
   * - rates
     - one command every 3 cycles, one completion every 2
   * - latency
     - duplicate: last beat to response at most 13 cycles; new command:
       last beat to backend port at most 9 cycles

Units
-----

Cycle numbers count from L, the rising edge of ``clk`` that accepts a
capsule's last beat. "Presented in cycle n" means the signal is driven
between edges n and n+1 and captured at edge n+1.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``cpe_cap_parser``
     - accepts beats, realigns the SQE, computes CRC32C one beat a cycle,
       checks the header and digest, drives ``cap_in_ready``; sends each
       three-beat capsule's lookup request and its two SQE halves
   * - ``cpe_lookup``
     - hashes queue and CID to a set, reads the set's four ways, compares,
       decides replay, drop, error or new, picks the way, writes the entry
   * - ``cpe_tag_table``
     - eight 256x64 macros and their port arbiter; clears all entries after
       each core reset
   * - ``cpe_sweeper``
     - one lane for each tag macro; frees done entries past the window
   * - ``cpe_stage_buf``
     - 64-slot staging FIFO in two 64x256 macros; drives ``cmd_out``
   * - ``cpe_cpl_rx``
     - accepts completions, checks the entry, stores the record, requests
       the posting, writes the entry done
   * - ``cpe_cpl_store``
     - eight 256x128 macros of completion records, indexed by tag
   * - ``cpe_post``
     - one posting a cycle from replays and completions; queue context
       read, forward, wrap and write-back in one cycle; builds the CQE
   * - ``cpe_ctx_store``
     - four two-port 128x64 register files: SQ contexts in two, CQ contexts
       in two, bank ``qid[7]``; cleared after each core reset
   * - ``cpe_rsp_builder``
     - response header, CRC32C over 24 bytes, drives ``rsp_out``
   * - ``cpe_regs``
     - core-domain registers, counters and the epoch counter
   * - ``cpe_reg_if``
     - ``reg_clk`` port logic and the four-phase crossing to the core
   * - wrappers
     - ``cpe_sram_256x64``, ``cpe_sram_256x128``, ``cpe_sram_64x256``,
       ``cpe_regfile_128x64``, ``cpe_clk_gate``, ``cpe_sync``,
       ``cpe_rst_sync``

Data formats
------------

Outstanding-table entry (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - ``valid``
   * - 62
     - ``done``
   * - 61
     - ``retry``: the stored status is an error with Do Not Retry clear
   * - 60:53
     - ``qid``
   * - 52:37
     - ``cid``
   * - 36:5
     - ``sig``
   * - 4:0
     - ``stamp``: epoch at which the entry became done

The tag is ``{way[1:0], set[8:0]}``. The set is the remainder of
``{qid, cid}`` by ``x^9 + x^4 + 1`` (Operations on Numbers, section 4.9).
Because the remainder is linear and a CID below 512 is its own remainder,
consecutive CIDs of one queue step through consecutive sets. The bank is
therefore ``set[0]``, and the ways are rotated across the macros of a bank:

* macro = 2 x (way XOR set[2:1]) + set[0]
* address = set[8:1]

A set's four ways lie in four different macros of one bank, and commands
with consecutive CIDs alternate banks. The completion store uses the same
mapping, so a tag names one macro and one address in both.

Queue contexts (64 bits, write mask per bit): SQ context bits 15:0
``SQ_LAST``, 31:16 ``SQID``, 47:32 SQ head; CQ context bits 15:0 ``CQ_LAST``,
47:32 CQ tail, 48 phase. The context of queue ``q`` is at address
``q[6:0]`` of the bank ``q[7]``.

Command pipeline
----------------

.. list-table::
   :header-rows: 1

   * - cycle
     - new command
     - duplicate (replay)
   * - L
     - last beat registered; SQE high half complete
     - same
   * - L+1
     - CRC32C and header check registered; lookup request (qid, cid, sig,
       error) registered; set presented to the four macros of its bank
     - same
   * - L+2
     - macros read; beside each macro, the word read (with a write presented
       in this cycle merged in) compared with the command's queue, CID and
       signature; a way with a queued done write of the set taken as done
       with its retry bit and stamp; age with the next cycle's epoch, expiry
       and age order; per-way results and the late change's event
       registered for the four ways; SQE halves written to the staging slot
     - macros read; same compare
   * - L+3
     - way pick and decision; the words stay registered beside the macros
       for the completion check and the sweeper
     - same
   * - L+4
     - decision registered; allocation write presented (or in L+5 when the
       next lookup read holds the bank); staging read of the slot presented
     - decision registered; record read presented to the completion store
   * - L+5
     - staging macros read
     - record read
   * - L+6
     - SQE in the ``cmd_out`` register: ``cmd_out_valid``
     - record registered, in the replay buffer
   * - L+7
     -
     - posting selected; queue contexts read
   * - L+8
     -
     - forward, wrap, write-back; CQE registered
   * - L+9, L+10
     -
     - response CRC32C in two stages
   * - L+10
     -
     - ``rsp_out_valid``

New-command latency is 6 cycles against the limit of 9, and duplicate latency
10 against 13, when no earlier work waits ahead of the command. A
register-port access to a context in the replay's posting cycle makes the
duplicate latency 11 (Posting unit). The lookup serves one command every three
cycles: read in cycle r, decision at edge r+3, the next read presented in
cycle r+3. Capsules are three beats long, so lookups can never come closer
than that.

When all four ways of the set are in flight and none holds the command's
queue and CID, the decision is "full": the same command reads its set again
in the next cycle, and commands behind it wait in the lookup queue.
``CNT_SET_FULL`` counts one for each command that waited.

Tag table port schedule
-----------------------

Each tag macro has one port. Its arbiter grants one access a cycle in this
order:

1. the clear after reset (all macros, 256 cycles, nothing else runs);
2. the lookup read (all four macros of a bank in one cycle);
3. the allocation write;
4. a sweeper lane that has waited three cycles;
5. the completion's done write, then its entry read;
6. the sweeper lane.

Lookup reads come at most one in three cycles, and allocation writes at most
one in three, so an allocation write waits at most one cycle, and every
other requester gets its macro within three cycles of reaching priority 4.
A lane that has been granted as a starved lane is starved again four cycles
later at the earliest, so a done write that is presented from cycle h is
granted by cycle h+5: in the worst case the lookup reads take h and h+3,
the allocation writes h+1 and h+4, and a starved lane h+2.

Two hazards come from the one-cycle gap between a read and its use.

* Writes after a lookup read: the four entries held beside the macros take
  every write presented in the cycle after the read (the previous command's
  allocation write, a done write, a sweeper free). A write presented in the
  compare cycle is ordered after the decision; it can only be a done write,
  which the decision already sees in the done-write queue, or a sweeper free,
  which does not change what the decision may choose.
* Sweeper against allocation: each sweeper lane holds the address it read and
  cancels its free if an allocation or done write to that address is
  presented between its read and its write.

Completion path
---------------

A completion is taken into an eight-deep queue when it is accepted. Its entry
is read through the arbiter. The completion is good when the entry is valid
and not done and no earlier completion of the same tag is still pending; a
pending list of eight tags covers every completion from its check to its
done write. A good completion writes its record into the completion store
and asks ``cpe_post`` for a posting with its queue, CID and CQE. The
posting's response enters the response path at the edge that registers its
CQE, after the record write has landed; from that edge the entry is done.
Its done write sets ``done``, ``stamp`` to the epoch of that edge and
``retry`` from the status, and keeps the other fields of the word read at
the check. A stray completion writes nothing.

The completion store grants a replay's record read ahead of a record write,
so the read always lands in cycle L+5. A tag whose replay has been decided
therefore can't have its record overwritten before the read, even if the
way is chosen again by the next command. With the present schedule the two
never meet on one macro: a record write comes three cycles after its entry
check, and a replay's lookup read held the whole bank in that cycle, so no
check was granted there. The priority stays as the rule that keeps the replay
safe if the schedule changes.

Done-write queue
----------------

The entries of the pending list whose response has entered the response
path form the done-write queue. Their done writes are presented in list
order from the head, one a cycle, at priority 5 of the tag table port. The
response is never held for its done write. Instead the lookup compares the
queue:

* In cycle L+2, while the macros are read, each queued entry whose tag lies
  in the command's set marks its way, and a marked way is taken as done
  with the entry's ``retry`` and ``stamp``, in place of the bits read from
  the macro. Valid, queue, CID and signature come from the macro, which
  holds them unchanged while the completion is pending.
* The compare's per-way results are registered at edge L+3 (Command
  pipeline), and the decision in cycle L+3 uses them alone.

Cycles count as in the command pipeline; a command that waits in the lookup
queue or reads a full set again keeps the same relations from its own read.
The marks and the merge in cycle L+2 together cover every done write. One
granted before L+1 has landed before the read (none can be granted in L+1,
which the lookup read holds). One granted in L+2 is both marked and merged
into the word compared, with equal values. One granted in L+3 or later is
marked. An entry that joins the queue after edge L+2 is not
marked; its response is accepted at ``rsp_out`` three edges after it joins
at the earliest, so after the command's last beat, and the interface lets
the command find it in flight.

An allocation may take a way whose done write is queued: a done hit that is
not replayed (another signature, or the window has passed), or the done way
of greatest age. The allocation cancels the queued done write. The pending
entry is cleared at the edge after the allocation write is granted, so that
a completion checked against the old word until then still finds it pending
and is dropped as a stray. The done write cannot be granted between the
decision and that edge, because the lookup read and the allocation write
hold the macro in the decision cycle and in the next. An entry whose tag
matches a presented allocation is not marked, which covers a lookup that
reads the set in the cycle before a delayed allocation write. A cancelled
entry leaves the head of the list in one cycle without a write. The sweeper
sees only landed words, so it frees no entry whose done write is queued,
and its lanes cancel a free on the allocation write as before.

Taking a way whose done write is queued is safe for eviction as well: after
its posting a pending entry has nothing left to do but its done write, and
the allocation would overwrite the landed word in the same way.

An entry holds its place in the list from its entry read to its done write.
With no wait it is granted the entry read in cycle c, checked in c+2, writes
its record in c+3, is selected for posting in c+4, joins the queue at edge
c+6 and is granted its done write in c+6; with the longest wait at the head
of the list (Tag table port schedule) it is granted in c+11, so it holds a
place for 11 cycles. At the specification's rate of one completion every two
cycles that is six places; the list has eight, and the other two cover
postings that wait behind replays and done writes that wait behind one
another on one macro. When all eight places are held, no entry read is
presented, the completion queue fills and ``cpl_in_ready`` falls. Nothing
else in the queue stalls the completion input, and nothing stalls the
response.

Replay buffer and room
----------------------

Replays wait in an eight-entry buffer in ``cpe_post``, which serves replays
ahead of completions. A replay never waits for room after its decision:
``cpe_post`` reports room while at least six entries are free, and
``cap_in_ready`` is low otherwise. The staging buffer reports room while at
least three slots are free, and the lookup queue while it can take three more
requests. ``cap_in_ready`` is the AND of these, of ``ENABLE`` and of the
clear being done, registered.

Staging buffer
--------------

Every three-beat capsule takes the slot at the write pointer. The low half
of the SQE waits in a 256-bit register so that both halves are written in
one cycle. Decisions arrive in capsule order and mark the slot send (with
tag and queue) or skip. The read side passes skipped slots without reading
the macros. Writes take priority; reads use the other two cycles of three.
Reads feed a two-entry output stage so that a read is issued only when its
data has a place: read data goes to the entry at a write pointer, and the
ports show the entry at a read pointer, so ``cmd_out_ready`` moves only the
read pointer and the valid flags and reaches no clock gate (Speed grade:
1 GHz core clock).

Posting unit
------------

``cpe_post`` selects one posting a cycle (replay first) when the response
path has room. It presents ``qid[6:0]`` to the read ports of the SQ and CQ
register files of bank ``qid[7]``. In the next cycle it takes the read data,
or the value that it wrote in the previous cycle when the queue is the same
(read-forward; the register files return the old word when read and written
together), computes the next head and tail with their wrap (fast modular
increment and compare, Operations on Numbers, section 4.2), writes back only
the pointer bits with the write mask, and registers the CQE. A register-port
access to a context takes one posting cycle, in which no posting is selected.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - outstanding table
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
   * - completion records
     - fakeram_256x128
     - 8
     - 16.72 x 84.0
   * - SQ and CQ contexts
     - fakeregfile_128x64
     - 4
     - 8.36 x 33.6
   * - staging
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8

All are clocked by ``clk`` with registered reads of one cycle. Each clock pin
runs only in a cycle with an access on its port, through a clock gate in the
wrapper (see Memory clock gating). Chip and write enables are forced off
inside the wrappers while ``scan_en`` is high, and so are the gates. Their
Liberty has one typical corner only, so timing through them carries a 10%
derate and is an estimate.

Clocks and resets
-----------------

``clk`` drives every core register and all 22 macros; ``reg_clk`` drives
only ``cpe_reg_if``. The two are asynchronous. The register request and
acknowledge cross as levels through two-flop synchronizers (``cpe_sync``);
address, write data and read data are held stable while the level that
qualifies them is asserted. Each reset is asynchronous at its pin and is
synchronized in its own domain (``cpe_rst_sync``); every functional flop
resets synchronously.

The tree builder balances the registers only. The clock inputs of the
memories' clock gates are taken off the net before it runs and then joined
to the register tree, each gate fed two buffer levels above the nearest leaf
that clocks registers without a gate (see Memory clock gating). A memory is
so clocked ahead of the registers around it. Its inputs ask 50 ps of hold
(55 ps with the 10% derate), which a register's clock-to-output alone does
not give, while they had at least 150 ps of setup slack at SS in run s2. Its
read data gains the same time. Hold repair may use the kit's delay cells
(HB1 to HB4), which the platform's list of weak cells would bar.

Up to release 1.1 each memory clock pin hung on a buffer of its own, a copy
of that leaf's buffer fed one level above it.

Memory clock gating
-------------------

Release 1.1 drew 93.2 mW on the workload (run s9, sign-off ``power``), 79.8
mW of it in the 22 memories. Liberty charges each memory clock pin 2 x 1.345
pJ a cycle, 2.29 mW at 850 MHz, whether or not the memory is accessed, and
the 26 clock pins (the four register files have two) drew 59.5 mW in every
cycle. By Liberty alone the block drew 76.0 mW. From release 2.0 each memory
clock pin runs only in a cycle with an access on its port. That report is the
reason for the RTL change after the freeze; macros, floorplan, pins, ports,
function, latencies and rates are as before.

Access rates and power
~~~~~~~~~~~~~~~~~~~~~~

The share of cycles in which each clock pin takes an edge, from the activity
that the sign-off power check drew from the bench's workload, and the power
that follows (``scripts/memory_power.py`` on sign-off's instance list; run
g1a, whose activity is that of every later build, since it comes from the
function alone):

.. list-table::
   :header-rows: 1

   * - memories
     - clock pins
     - share of cycles (plan estimate)
     - clock energy, 2.29 mW x share x pins
     - Liberty power on the workload
     - ungated (run s9)
   * - tags, 8 x 256x64
     - 8
     - 0.436 (0.6)
     - 8.0 mW
     - 9.10 mW
     - 19.42 mW
   * - records, 8 x 256x128
     - 8
     - 0.026 (0.1)
     - 0.5 mW
     - 1.52 mW
     - 19.35 mW
   * - contexts, 4 x 128x64
     - 8
     - read 0.142 and 0.063, write 0.149 and 0.070 (0.3 to 0.55)
     - 1.9 mW
     - 2.48 mW
     - 18.84 mW
   * - staging, 2 x 64x256
     - 2
     - 0.443 (0.67)
     - 2.0 mW
     - 2.51 mW
     - 5.01 mW

A tag macro takes sweeper reads, lookup reads, allocation writes and
completion accesses; a record macro is read for a replay and written for a
completion, each on one macro of eight; a context bank is read and written
for the queues that it holds, bank 0 more than bank 1 on the workload's queue
mix; a staging macro is read and written for each command sent. The rest of
each memory's figure is its leakage and its input pins. The 26 gates draw
0.08 mW. With 13.7 mW in the other cells the block draws 29.4 mW by Liberty
(run g1a), against the goal of 48 mW and the plan's estimate of 38 to 43 mW:
every memory kind is accessed less often than the plan assumed.

Gate cell
~~~~~~~~~

Each memory clock pin is driven by its own gate, ``cpe_mem_clk_gate``, an
ICGx4 (``ICGx4_ASAP7_75t_R``). The gate alone drives the pin, about 26 fF
with its wire. The ICGx1 of ``cpe_clk_gate`` would give 188 ps and a 371 ps
slew into it at SS, over the 320 ps slew limit, and repair does not size
clock nets; the ICGx4 gives about 74 ps and 99 ps. The flow's attach stage
refuses a gate weaker than ICGx4 (``MEMORY_CLOCK_GATE_MIN_DRIVE``) and a gate
that drives anything but its pin, and the floorplan check does the same on
the placed design.

Place in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

The gates are moved onto their memories' clock pins after global placement
(``flow/memory_clock_gates_place.tcl``) and detailed placement puts each in
the nearest free row beside its memory: 2.1 to 2.7 um from the pin after the
tree; the floorplan check holds them within 5 um
(``MEMORY_CLOCK_GATE_REACH_UM``). Before the tree is built their clock inputs
leave the clock net, and afterwards each is joined to the tree
(``flow/macro_clocks_attach.tcl``).

Up to release 1.1 the memory pin hung on a copy of its nearest leaf buffer,
fed one level above that leaf, so the memory was clocked about one buffer
stage ahead of its registers. The ICGx4 is slower than that buffer (a
BUFx4, LVT): from its clock input to the memory pin it takes 44.5 ps at FF
and 92.3 ps at SS on average over the 26, against the buffer's 39.6 ps and
75.3 ps in run s9. Fed in the buffer's place (build g1a), the gates clocked
the memories 5.3 ps after the registers on average at FF (mean clock arrival
216.8 ps against 211.5 ps; 198.7 ps against 199.2 ps in run s9), and hold
repair took 1,920 buffers against 1,643 in run s9, 1,094 of them on memory
data inputs (878 in run s9). An LVT gate at the same place (build g1b; 34.1
ps and 66.3 ps) took 1,638 but left 79 ps of setup slack at the flow's last
report, against 145 ps. The gate is therefore fed two buffer levels above the nearest leaf
(``MACRO_CLOCK_ADVANCE = 2``, build g1c and every later run): 1,204 hold
buffers, 414 of them on memory data inputs, with the memories' inputs still
at +15.8 ps of hold at FF at worst. Their read data gains the same time.
``runs/g1_memory_clock_gates.rst`` gives the three builds.

Enable timing
~~~~~~~~~~~~~

The gate samples its enable at its own clock pin, ahead of the registers
that launch the enable. Measured from a memory input one level above the
leaves (run h2: +42.0 ps at worst), less the gate's enable setup over the
macro's (about 57 to 72 ps at SS against 55 ps), the budget was estimated at
30 to 40 ps, with the tag arbiter's grant, the record read enable, the
staging read and the register file read enable (through the queue select) at
risk. Repair after the tree sees each enable as a gating check and mends it
like any other endpoint. In build g1c the worst enable had 169.1 ps of setup
slack at SS (``u_stage_buf.u_low_sram``), the staging read; a record
enable followed at 194.8 ps, a register file read enable at 205.4 ps and the
first tag enable at 234.2 ps (``make memory-gate-paths``, which fails on a negative slack or on a
memory clock pin without its gate). No enable needed the registered superset
that the plan held in reserve, so no power is given up for it.

Enable terms
~~~~~~~~~~~~

Each gate's enable is the access term itself: the wrapper's ``enable &
~scan_en`` (for the register file, ``read_enable & ~scan_en`` for ``rclk``
and ``write_enable & ~scan_en`` for ``wclk``), the same net that drives the
macro's chip enable, read enable or write enable in that cycle. No gate takes
a term of its own: no superset, and nothing from the next-state logic of
``decision_send``, ``alloc_pending``, ``decision_replay`` or ``cnt_replay``,
which the late change rewires in metal. In both revisions every access
therefore falls in a cycle whose gate is open, the late change's re-executed
command included: its allocation write and its staging read are access
terms like any other, and the late change's bench runs its re-execution tests
on the gated design.

Test
~~~~

The gates' test enable is tied low, and their enables carry ``~scan_en``, so
no memory takes a clock edge in scan shift, where the chip and write enables
were already forced off. The scan shift check's bad input must now enable
both the chip enable and the gate of one macro from ``scan_en`` to make that
macro take an edge in shift.

Power accounting and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With gated clocks a memory's Liberty figure follows its activity and can fall
below the specification's 2 mW and 4 mW (a record macro draws 0.19 mW on the
workload). Sign-off therefore adds each macro's whole assumed power on top of
its Liberty figure, 64 mW over the 22 macros, and judges the static drop at
that power, which counts each memory's access energy twice and can only
overstate the drop. The power goal is on the Liberty figure alone
(``liberty_power_mw`` = ``power_mw`` - 64.0). Scaled by total current from
2.37% at 93.2 mW (run s9), the worse rail was estimated at about 2.9% at the
goal (112 mW) and 2.7% to 2.8% at the plan's estimate. At 29.3 mW by Liberty
the judged power is 93.3 mW, as in run s9; the register file column, the hot
spot, now draws 2.62 mW a macro on average (0.62 by Liberty and 2 assumed)
against 4.71 mW before. Run s10 measured 0.89% on VDD and 1.40% on VSS
(1.20% and 2.37% in run s9).

Speed grade: 1 GHz core clock
-----------------------------

The chip's faster grade clocks its four engines at 1 GHz. Release 3.0 closes
both revisions at a core clock of 1.000 ns; everything else in this
specification stays: the corners, OCV and uncertainty, the register port and
scan shift at 100 MHz, the port budgets as absolute delays outside the block
(west 470 ps, east 590 ps), the rates and latencies, the SLVT limit, the
macros, the die, the pin order and the edges. A layout that meets 1 GHz
meets 850 MHz; release 2.0 (commit f2de225) is the last release closed at
850 MHz and stays buildable from its commit.

Failing list
~~~~~~~~~~~~

Before any RTL change, run t1 timed run s10's routed layouts of both
revisions at 1000 ps (``runs/t1_failing_list.rst``; ``make endpoints`` lists
every endpoint below a stated slack, by class). The base failed setup at 23
endpoints, to -32.3 ps: ``cmd_out_ready`` and ``cpl_in_valid`` into clock
gate enables (10, to -32.3 ps), the register counters (8, to -14.4 ps), the
posting unit's context write-back (-17.9 ps) and four digest and sweeper
compares (to -10.9 ps). The late change failed as well through its spares,
-123.8 ps at ``decision_send``: its event passed the whole lookup compare
before the spare gate. No memory clock gate enable, memory output, output
port or crossing failed, and hold at FF had three endpoints between +5.9 and
+9.9 ps. Only the first two classes are structural; the others are the
misses of a layout repaired for 1.176 ns.

Budgets
~~~~~~~

Times are at SS with OCV, from the mean clock arrival at the registers, to
which the port delays count (Clocks and resets), less the 35 ps of
uncertainty.

.. list-table::
   :header-rows: 1

   * - class
     - budget inside the block
     - run t1 (s10 at 1 GHz)
     - run u4 (flow extraction)
   * - east input into a register
     - 1000 - 590 - 35 = 375 ps less the flop's setup and the capture
       clock's spread, about 300 ps
     - no miss
     - +8.9 ps at worst: ``cpl_in_data`` into a completion queue slot's
       retry bit, whose gated clock arrives 90 ps ahead of the mean
   * - east input into a clock gate's enable
     - a gate's clock arrives about 175 ps ahead of the mean and its setup
       is 69 ps: about 130 ps; the rule allows none
     - -32.3 ps
     - none left (rule below)
   * - west inputs
     - 120 ps more than the east ones in each case
     - no miss
     - as the east ones
   * - outputs
     - 375 ps (east) and 495 ps (west) from the mean arrival to the port:
       clock to output, the output stage's select, the port buffer and wire
     - no miss
     - none below +150 ps
   * - memory clock gate enables
     - the gate's clock is taken two buffer levels above its leaf
       (Memory clock gating), so its enable has about 60 ps less than a
       register
     - no miss
     - +128.1 ps at worst (a completion store gate)
   * - lookup compare, cycle of the read data
     - the macro's clock to output, 218 ps and 240 ps with its 10% derate,
       the merge of a write of that cycle, the compare and the event
     - see the late change
     - +33.9 ps at the event register; per-way results +62.0 ps and more
   * - lookup decision, next cycle
     - way pick and decision from registered per-way results
     - no miss
     - none below +150 ps, the four registers that the late change
       rewires included
   * - posting context loop
     - read-forward, pointer wrap and write-back in one cycle, about 740 ps
       of the 965 ps
     - -17.9 ps
     - +145.0 ps at worst
   * - register counters
     - a 32-bit increment in one cycle
     - -14.4 ps
     - +78.7 ps at worst

Run u4 is the layout that release 3.0's flow gives
(``runs/u1_speed_grade_layouts.rst``); its figures come from
``make endpoints`` with ``ENDPOINT_SETUP_PS=150`` on the flow's extraction,
and sign-off's own are in the run record of the release.

RTL changes
~~~~~~~~~~~

Each change names the class of run t1 that it fixes. None adds a cycle to a
command's or a completion's path, or changes a port's behaviour.

.. list-table::
   :header-rows: 1

   * - change
     - class
     - cycle cost
   * - staging output stage: two entries with a write and a read pointer;
       read data goes to the entry at the write pointer, the ports show the
       entry at the read pointer, and ``cmd_out_ready`` moves only the read
       pointer and the valid flags (``cpe_stage_buf``)
     - east input into a clock gate's enable (``cmd_out_ready``)
     - none
   * - completion queue: the slot at the tail is free while
       ``cpl_in_ready`` is high, so it takes the port's tag and data in every
       such cycle, and ``cpl_in_valid`` moves only the tail (``cpe_cpl_rx``)
     - east input into a clock gate's enable (``cpl_in_valid``)
     - none
   * - capsule parser: the beat register takes the port in every cycle with
       ``cap_in_ready`` high and a flag records the accepted beat; bytes 8 to
       31 of the previous beat wait in a register of their own, and each SQE
       half is loaded from the two registers, the low half one cycle later
       than before, still ahead of its write to the staging slot
       (``cpe_cap_parser``)
     - west input into a clock gate's enable (``cap_in_valid``; no miss in
       run t1, 120 ps more than the east inputs, changed by the rule)
     - none
   * - response output register: clocked while a response is on offer and
       loaded through its data path when ``rsp_out_ready`` or its empty state
       lets the next one in; a built response is written to the queue entry
       at the write pointer whenever the stage holds one, and ready decides
       only whether the pointer moves past it (``cpe_rsp_builder``)
     - west input into a clock gate's enable (``rsp_out_ready``, as above)
     - none
   * - lookup: match and signature compared beside each tag macro on the word
       read, with a write of that cycle merged in (``cpe_tag_table``); done,
       retry, age, expiry and age order formed with the queued done writes in
       the same cycle; per-way results and the late change's event
       registered at edge L+3; way pick and decision in cycle L+3, as before
       (``cpe_lookup``). The register block hands the lookup the epoch and
       the window of the next cycle (``cpe_regs``), so each age is the one
       that the decision's cycle sees.
     - the late change through its spares
     - none: the lookup loop stays at 3 cycles
   * - none
     - memory clock gate enables, posting context loop, register counters,
       other
     - the flow repairs them (run u4); each enable stays the access term
       itself and ``dec_send`` the last term before the staging gate

A valid input and its data thus need no holding register and no ready
lowered a place earlier: the register that takes them is the one that
already holds them, clocked by registered state. No ready input is
registered.

Latency and rate
~~~~~~~~~~~~~~~~

Measured by the bench at a core clock of 1.0 ns (``make sim`` on commit
1682eea, every run):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - new-command latency, last beat to ``cmd_out``
     - 9 cycles
     - 6 cycles
   * - duplicate latency, last beat to ``rsp_out``
     - 13 cycles
     - 10 cycles with no earlier work; by the schedule, 11 with a register
       access to a context in the posting cycle
   * - command interval on the workload
     - 3 cycles
     - 3.000 cycles
   * - completion interval on the workload
     - 2 cycles
     - 1.840 cycles

Which request wins
~~~~~~~~~~~~~~~~~~

No change moves which of two requests meeting on one entry or queue wins.
The compare takes the same words, merged writes and queued done writes as
before, and with the next cycle's epoch and window it forms the same ages
and expiry, so every decision is the one that release 2.0 takes in the same
cycle; a register write of the window that lands in the cycle of the read
data applies to that command, as it did when the compare ran a cycle later.
The staging output stage and the response queue keep their order, and the
completion queue's and the parser's registers take only what they took
before, plus values that nothing reads. The interface is unchanged at its
ports; the pipeline model was run again with the ages taken in the cycle of
the read data (``doc/models.rst``).

Late change designed in
~~~~~~~~~~~~~~~~~~~~~~~

The event (a done hit of the same signature inside the window with
``retry`` set) is registered in the cycle of the read data
(``retry_hit_q``), one stage ahead of the four decision registers that the
change rewires (``decision_send``, ``alloc_pending``, ``decision_replay``,
``cnt_replay``); the base counts it in ``cnt_retry_hit``, whose next state
carries it. The spare gate still comes last before those D pins, but its
input is now a register. After global placement the event register, the
counter and the four registers are placed side by side
(``flow/shared_leaf_place.tcl``), two spare groups stand beside them with
x4 gates besides the x2 ones (``SPARE_STRONG_ANCHORS``), and after the
tree all six are moved onto one leaf (``flow/shared_leaf.tcl``; checked on
the routed netlist by ``make shared-leaf``). The change takes the spare
nearest the registers that each gate feeds. In run u1, before these steps,
the placer had pulled ``decision_send`` and ``alloc_pending`` toward their
loads, and the change took spares 93 and 102 um from them (-26.7 and -86.5 ps
on global routes); in run u4 the spares stand 3 to 5 um from their registers
and the paths through them have +130.4 to +480.7 ps of setup and +231.9 ps
of hold at least (``make eco-paths``), and in run s13 +62.5 to +463.9 ps of
setup at SS and +79.3 ps of hold at FF. In the base the four D pins have more
than 150 ps of setup.

Threshold voltage and sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps with RVT, LVT and SLVT, RVT first, which also gives the flops
and the clock buffers. After the tree, setup repair first takes only
threshold-voltage swaps (a cell to a faster flavour of the same size,
``repair_timing -sequence vt_swap``), then the full repair sizes, buffers
and swaps again. In run u4 the first pass swapped 6,655 cells and took the
worst slack at the tree from -300.0 to -156.8 ps before sizing; the final
layout holds 10.24% SLVT cells (4,571) and 16.4% LVT (7,306) of the
44,629 kit cells counted by ``make vt-share``, against 28% and against
3.04% in run s10, and run u3, with the stock repair alone, 10.48%. Hold
buffers are counted by kind by ``make hold-buffers``: 1,646 in run u4
against 1,204 in run s10, 576 on scan links (348) and 759 on register data
(428), of which 133 more at the capsule parser, whose beat register now
takes ``cap_in_data`` without a select in front (``runs/u1_speed_grade_layouts.rst``).

Clock and power
~~~~~~~~~~~~~~~

Skew at the port registers is held to 5% of the period, 50 ps: run u4 has
46.3 ps by ``make port-skew``, the farthest being ``cap_in_ready``'s
register, which also enables the parser's beat gate, whose clock arrives
ahead of the leaves. A copy of the ready registers for the gates, so that the
port registers drive only the ports, was tried in run u5 and gave 60.1 ps at
another parser register: the tree builder spends skew on such paths, and the
copy was not kept. Dynamic power
scales with the clock, to about 35 mW by Liberty at 1 GHz on the workload
against the goal of 48 mW. The specification's memory assumptions of 2 mW
and 4 mW are for 850 MHz; this grade scales them and rounds up, 2.36 mW and
4.71 mW, 75.42 mW in all, which can only raise the IR drop judged, and
``liberty_power_mw`` = ``power_mw`` - 75.42.

Size and associativity
----------------------

The first synthesis of the full RTL at four ways gave 31,054 cells with 8,823
registers; barring the slow full adder raised it to 32,314. Placement then
held 38,187 logic cells beside 8,479 taps. The clock trees, hold buffers and
timing repair add to that; the routed block holds 42,649 placed cells
(RTL freeze and outline below). Eight ways at the same 2,048
entries would read all eight tag macros for every lookup, removing the bank
alternation that carries the completion traffic, and two ways would stall
on full sets far more often, so the associativity stays at the planned four.

RTL freeze and outline
----------------------

The RTL is frozen at commit 3d142ae, the last that changed it. From the freeze
on, an RTL change needs a reason from a sign-off report, a review finding or
a failing test, and CI runs the sign-off command's coverage check beside
the bench and the mutants.

The frozen RTL synthesizes to 33,555 cells (33,448 without buffers and ties)
with 9,413 registers. The done-write queue changed the RTL after the freeze
(commit e44f007), to close design review finding M2; with it the block
synthesizes to 34,022 cells with 9,481 registers. Sign-off's size check
counts 34,000 synthesized cells in run s9 and, with the memory clock gates of
release 2.0 and their tie cells, 34,129 in run s10. The routed block holds 42,968 placed
cells, 1,204 of them hold buffers and 636 spare cells, beside 8,479 taps and
the 22 macros (run s10), so the specification's estimate of 50,000 placed
cells stands at about 43,000 for this RTL. Before the memory clock gates it
held 42,620 (run s9), and before the spare cells 42,649 (runs s4 to s8). Run s2 held 47,299 placed cells with
6,776 hold buffers, before the memories were clocked ahead of their registers
and the scan chains were ordered by clock gate (``runs/h1_hold_buffers.rst``).
The outline that the specification's 56% gives at about 1.5:1, taller than
wide, was measured by ``scripts/outline.py`` on the routed design of run s1:
core 184.032 um by 270.000 um, die 186.192 um by 272.160 um (height over width
1.46), die area 50,674 um2. Cells, taps and macros fill 56.8% of that core in
run s10, spare cells included. The locked limits hold that die area as a goal.

Floorplan
---------

The core is 184.032 um wide and 270.0 um tall (3,408 sites by 1,000 rows,
1.47:1), inside a die with 1.08 um on each side. It holds 21,089 um2 of
macros and about 6,700 um2 of cells and taps at 56% utilization. Data flows
from west to east for commands and back for completions, and the macro
columns stand across that flow with their pin edges facing the logic
channels:

.. list-table::
   :header-rows: 1

   * - x from the core's west edge (um)
     - content
   * - 0 to 16.6
     - parser, response builder, posting unit
   * - 16.6 to 25.0
     - the four context register files in one column, pins west
   * - 25.0 to 41.7
     - records column A: three 256x128, pins east
   * - 41.7 to 57.7
     - channel: record write data and replay read mux
   * - 57.7 to 74.4
     - records column B: three 256x128, pins west
   * - 74.4 to 91.2
     - tag bank 0: four 256x64 and one 256x128, pins east, abutting column B
   * - 91.2 to 111.2
     - channel: hash, compare, decision, completion check and sweeper
   * - 111.2 to 127.9
     - tag bank 1: four 256x64 and one 256x128, pins west
   * - 127.9 to 161.2
     - two staging macros stacked at mid-height, pins east
   * - 161.2 to 184.0
     - command output and completion input registers, staging control

Macros are found by master name and placed by script; each keeps a 2 um halo.
Memories stacked in one column stand 96 nm apart, and the staging pair stands
the same gap off the tag column: with the memories abutted, M4 pins 48 nm
from one macro's edge broke spacing to the next macro's pins and left a notch
against the tag column's edge.
No macro is rotated by 90 degrees: columns with pins east are mirrored (MY).
Capsule and response pins take the west edge, command and completion pins
the east edge, each bus in bit order; ``clk`` enters the north edge above the
tag channel, where its trunk runs south, with the register port, the other
clock and resets and the scan ports beside it.

Power grid
----------

Rails run on M1 and M2. The mesh uses M8 (0.288 um straps over rails of their
own net, a VDD and VSS pair every 1.62 um, six rows) and M9 (1.6 um VDD and
VSS pairs). The macro edges cut the core into upright columns (row regions,
channels, the register-file column, the macro columns), and each column gets
one M9 pair for each whole 8 um of its width and at least one, placed by
query, so that every rail is crossed by a strap of its net. Via stacks run
from the rails and the macros' M4 supply pins
to M9. M3 to M7 carry no supply straps and are left to the signals.

The M8 straps run across the memory columns too. The grid generator stops a
core grid's straps at the macros' keep-outs, so a script after it
(``flow/pdn_memory_mesh.tcl``) fills each M8 row between the mesh's own
pieces, leaves a gap round each via stack of the other net, bridges the
net's own stack landings that lie closer than the layer's spacing, and joins
each new piece to every M9 strap of its net that it crosses with the mesh's
via array. Without these pieces an M9 strap over a memory column met the rest
of the grid only at the core's top and bottom edges, and the static drop
reached 48% on VDD and 120% on VSS; ``runs/r1_power_grid.rst`` gives the
figures after each step.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement into eight chains: seven of the ``clk`` domain of about
1,330 flops each, and chain 7 of the 85 ``reg_clk`` flops. Each chain takes an
upright stripe of the domain's flops, and within the stripe the flops behind
one clock gate follow each other, since a scan link between two branches of
the tree carries their skew into its hold check. No chain ends on a
synchronizer's first stage. ``scan_en`` drives a buffer tree. ASAP7's scan
flop has an inverted output only, so chains invert from stage to stage.

Spare cells
-----------

The base carries groups of spare cells, so that a functional change after its
masks exist can be made in metal alone. A group holds these cells of the
kit, all RVT, side by side in one row:

.. list-table::
   :header-rows: 1

   * - cells
     - reason
   * - two INVx2
     - a polarity fix, and an inverted term for a gate that the group also
       gives, as the late change needs
   * - BUFx2
     - a buffer where a rerouted net is long, or a delay for hold
   * - NAND2x1, NOR2x1
     - the smallest gates that make any function, two stages at most
   * - AND2x2, OR2x2
     - a term added to or taken from a next state in one stage, the usual
       control fix (enable, clear, set)
   * - AOI21x1, OAI21x1
     - a qualified set or clear in one inverting stage
   * - XOR2x1
     - a polarity or parity fix on a data or digest bit
   * - SDFHx1
     - a register for a fix that adds a state or a pipeline stage; the
       base's own flop, so it scans like every other flop
   * - TIELOx1
     - the low level on every gate input and on the flop's D pin

A group is 12 cells, 5.0 um of one row and 1.356 um2. The gates' outputs are
left open and their inputs, with the flop's D pin, are on the group's tie
cell. The gates, tie cells and tie nets are kept from every resizer and repair
step (dont_touch), and the flops are left free, because the clock tree builder
stops on a sink that is kept. Spares are ordinary placed cells from detailed
placement on, so the filler step fills around them, and a metal-only change
leaves that fill as it is.

The groups are spaced by the wire that a fix may add. A fix that takes a
spare adds the spare's gate and a detour, from the source net to the spare
and from the spare to the register, each leg about as long as the distance
from the register to the spare. At SS, with the platform's estimate for
signal wires (32 ohm/um, 0.173 fF/um), the source's x1 driver (about 6.4
ps/fF) and the spare's x2 output (about 3.2 ps/fF) load the two legs, so a
spare at distance d adds about 1.66 ps/um times d, plus 0.0056 ps/um2 times
d squared, of wire delay, times the 1.05 late derate. The spare gate itself (AND2x2 or OR2x2, 30
to 37 ps at a small load at SS) costs about 35 ps with the derate. Fixes are
most likely at the lookup decision registers, the completion check and the
posting unit's context registers. Their worst setup slack on the routed base
without spares (commit 9e99685, flow extraction, SS with OCV and the 35 ps
uncertainty within the 1.176 ns period) is 125 ps, at ``alloc_pending``.
Keeping 30 ps of that for extraction and repair, a fix may spend about 60 ps
on its detour, which gives d = 30 um (57.6 ps), so every point of the logic
must lie within 30 um of a group.

``flow/spare_cells.tcl`` places the groups after global placement, ahead of
the scan stitch, the clock tree and every repair step. It samples the core
outside the macros and their halos on a 2 um lattice, puts two groups beside
each of the three register sets named above (6 um apart, at the free sample
nearest the centre of the set's registers), and then adds a group at the
sample farthest from every group so far until no sample is farther than 30
um, Manhattan, from its nearest group. In run s9 that gave 51 groups (45
covering the core and 6 beside the registers), 612 cells including the 51 tie
cells, and 69.2 um2 of cell area, which adds 0.14 points to the utilization;
the placement of release 2.0 leaves other free points, and run s10 has 53
groups, 636 cells and 71.9 um2. The settings are ``SPARE_REACH_UM``,
``SPARE_ANCHORS`` and ``SPARE_ANCHOR_GROUPS`` in ``flow/config.mk``. From
release 3.0 the first anchor is the late change's registers, placed side by
side, and its two groups carry an AND2x4, an OR2x4 and an INVx4 as well
(``SPARE_STRONG_ANCHORS``; Speed grade: 1 GHz core clock). With the
spares in, the routed base of run s9 filled 56.74% of the core by the
project's outline check (56.80% in run s10), within 3 points of the
specification's 56%, and timing repair took another course on the changed
placement, so the base held 29 placed cells fewer than before
(``runs/e3_spare_cells.rst``).

A spare flop can join the design in two ways. Clocked and stitched from the
start, it is a sink of the tree and a link of a scan chain, so a change that
uses it rewires only its D pin and its output, and the tree's skew and the
chains stay as signed off. The cost is one clock sink and its clock power for
each group, and about seven more shift cycles in each chain of ``clk``.
Tied off instead, its clock pin would have to be joined to the nearest leaf
net by metal, which adds a pin and a wire to a leaf balanced without them,
and its scan input and enable would have to cut into a chain between two
neighbours, which inverts the rest of that chain and changes the test
patterns and the chain listing. The base takes the first way: the spare flops
take the core clock's net when they are created and the scan stitch links
them with every other flop, so the specification's rule that new flops join
existing clock leaves and scan chains holds without a change to either. They added 51
sinks to the 9,396 registers of the core clock in run s9 (53 in run s10). In run s9 the clock network's
power rose from 2.92 to 2.97 mW and the registers' from 5.56 to 5.62 mW on the
workload, about 0.12 mW in all, while the block's total moved by 0.01 mW,
since timing repair inserted fewer buffers (``runs/e3_spare_cells.rst``).

Late change
-----------

The revision with the late change re-executes a command whose entry is done
with its retry bit set, where the base replays it (Fatsia-CPE interface,
Late change: re-execution). The base RTL, constraints and layout scripts stay
frozen. The revision's RTL and testbench are the base's with the patches
``eco/rtl.patch`` and ``eco/tb.patch`` applied to a copy, and it is signed off
with its own configuration under the same limits.

Only the decision in ``cpe_lookup`` changes. The hit's ``retry`` bit is read
with the other fields of the four entries in the compare cycle (L+3), from
the macro with the writes of the previous cycle merged in, or from a queued
done write of that way (Done-write queue). It enters three terms:

.. list-table::
   :header-rows: 1

   * - term
     - base
     - revision
   * - replay
     - hit done, same signature, not expired
     - the same, and ``retry`` clear
   * - send on a hit
     - hit done and not replayed
     - unchanged, so a retry hit is sent in the hit's way
   * - ``CNT_RETRY_HIT`` pulse
     - replay with ``retry`` set
     - hit done, same signature, not expired, ``retry`` set
       (the same function)

The decision registers keep their names. The change adds no flop, and the
counter pulse is unchanged as a function, so the netlist change is confined
to the replay and send terms beside the tag channel. From release 3.0 the
event is a register of its own, set in the cycle of the read data, and the
change's gates take it there (Speed grade: 1 GHz core clock).

The change is made in metal alone on the base's routed database
(``flow/eco_change.tcl``, ``make eco``). The revision's next states are the
base's with the re-execution event folded in: an OR gate for ``decision_send``
and one for ``alloc_pending``, an AND gate with the inverted event for
``decision_replay`` and ``cnt_replay``, which share one next-state net, and the
inverter. For each gate the stage takes the free spare of that function
nearest the registers that it feeds (from release 3.0; nearest the centre of
the pins that it joins before), disconnects the spare's inputs
from its tie net, joins them and its output to the change's nets, and moves
the registers' D pins to the new nets. It adds, moves, removes and resizes no
cell and leaves the fill in place. Only the nets whose pins changed lose their
wires and are routed again, by an incremental global route and the detailed
router, and the supply layers are not touched. The revision is signed off
with ``base_layers`` among the kept items of its ``[frozen]`` table, and
``make eco-cells`` compares the two routed DEFs, finds no cell or fill cell
added, removed, resized or moved, and names the spares whose connections
changed. Release 1.0.3 and earlier placed four new gates in fill space
instead (``runs/e1_eco.rst``), which changed the base layers.

From the decision on, a re-execution takes the new-command path of the base.
The staging slot is marked send with the hit's tag, the allocation write
rewrites the entry in cycle L+4, or L+5 when the next lookup holds the bank,
and the command reaches ``cmd_out`` in cycle L+6. A resend whose lookup read
is presented in cycle L+4 gets the allocation write merged into its entries
(Tag table port schedule), so it finds the command in flight and is dropped.
The allocation write is a write notice to the sweeper lanes, which cancel a
free of that address read before it.

A resend decided while the first execution's done write is still queued is
one more allocation over a way with a queued done write (Done-write queue).
The allocation cancels that done write, so it never lands over the
re-executed entry. The pending entry is cleared at the edge after the
allocation write is granted, before the re-execution can leave ``cmd_out``,
so the re-execution's own completion finds no earlier completion of its tag
pending and is accepted.

The patches are applied by ``make eco-src`` to ``build/fatsia_cpe_eco/src``,
and the target fails when a hunk does not apply exactly. ``make eco-sim``
runs the revision's bench runs in the simulator, ``make eco-synth``
synthesizes the patched RTL as the base's ``synth`` target does, and ``make
eco-patches`` writes both patches again from an edited copy in that folder.
The revision's design description (``designs/fatsia_cpe_eco.json``) names
the patched files. The directed tests of re-execution (``+test=reexec``) run
at the end of the duplicates run, since the sign-off command takes at most
twelve bench runs, and ``make eco-sim`` runs them alone as well. ``make
eco-sim-bad`` builds the revision's bench on the frozen RTL and expects that
run to fail, because the frozen RTL replays the commands that the revision
executes again.

The sign-off command draws its mutants over the whole RTL, and its draw
reaches neither the changed terms nor the ``retry`` bit that feeds them.
``make eco-mutants`` therefore builds the revision's bench on 18 mutants of
that logic, listed in ``tests/cases/eco_mutants.toml``: the replay term, each
term of the ``CNT_RETRY_HIT`` pulse, the ``retry`` bit's selection and
forwarding in the lookup, and its decode and queueing in ``cpe_cpl_rx``. Each
mutant replaces one line of a copy of the patched sources, and a run of the
bench must fail on it. Two of them change no value that any input can reach,
and their entries give the reason: ``hit_done`` is low whenever ``hit`` is,
and a valid entry with ``retry`` set is always done, since only the done
write sets ``retry`` and the allocation clears it. ``make eco-mutants-bad``
shows the check refusing a line that the sources lack, an entry without its
change and a survivor without a reason.
