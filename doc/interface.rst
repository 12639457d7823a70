Fatsia-CPE interface
====================

Fatsia-CPE sits between the NVMe/TCP transport of one 200GbE port and the
backend dispatcher of a storage offload chip. It accepts command capsules,
suppresses retried commands, forwards new commands with a tag, and returns a
response capsule for every completion and every replayed command. This
document states what is seen at the ports and registers, fully enough to
verify the block from it.

Conventions
-----------

Every stream port is valid/ready: one transfer happens on each rising edge of
``clk`` at which both ``valid`` and ``ready`` are high. ``valid`` never waits
for ``ready``, and once raised, ``valid`` and the payload stay unchanged
until the transfer. Bytes are little-endian on every bus: byte ``i`` of a
beat is ``data[8*i+7:8*i]``. Multi-byte fields of the PDUs and queue entries
are little-endian as in the NVMe and NVMe/TCP specifications.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1 GHz (850 MHz up to release 2.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - north
     - scan chain outputs
   * - ``cap_in_valid``, ``cap_in_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - command capsule stream handshake
   * - ``cap_in_data``
     - in
     - 256
     - clk
     - west
     - capsule beat, 32 bytes
   * - ``cap_in_last``
     - in
     - 1
     - clk
     - west
     - last beat of a capsule
   * - ``cap_in_qid``
     - in
     - 8
     - clk
     - west
     - queue of the TCP connection, stable through a capsule
   * - ``rsp_out_valid``, ``rsp_out_ready``
     - out, in
     - 1, 1
     - clk
     - west
     - response capsule stream handshake
   * - ``rsp_out_data``
     - out
     - 256
     - clk
     - west
     - response capsule, one beat
   * - ``rsp_out_last``
     - out
     - 1
     - clk
     - west
     - always high with ``rsp_out_valid``
   * - ``rsp_out_qid``
     - out
     - 8
     - clk
     - west
     - queue of the response
   * - ``cmd_out_valid``, ``cmd_out_ready``
     - out, in
     - 1, 1
     - clk
     - east
     - backend command handshake
   * - ``cmd_out_data``
     - out
     - 512
     - clk
     - east
     - the 64-byte submission queue entry as received
   * - ``cmd_out_tag``
     - out
     - 11
     - clk
     - east
     - tag of the command
   * - ``cmd_out_qid``
     - out
     - 8
     - clk
     - east
     - queue of the command
   * - ``cpl_in_valid``, ``cpl_in_ready``
     - in, out
     - 1, 1
     - clk
     - east
     - backend completion handshake
   * - ``cpl_in_data``
     - in
     - 128
     - clk
     - east
     - the 16-byte completion queue entry
   * - ``cpl_in_tag``
     - in
     - 11
     - clk
     - east
     - tag of the completed command
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - reg_clk
     - north
     - register request level and write select
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - reg_clk
     - north
     - byte address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - north
     - acknowledge level and read data

Command capsule
---------------

A command capsule is an NVMe/TCP CapsuleCmd PDU with the header digest on
and no in-capsule data: 76 bytes in exactly three beats, with ``cap_in_last``
on the third. Unused bytes of the third beat (76 to 95) are ignored.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - required value
   * - 0
     - PDU type
     - 0x04
   * - 1
     - flags
     - bit 0 (HDGSTF) set; other bits ignored
   * - 2
     - HLEN
     - 72
   * - 3
     - PDO
     - 0
   * - 4 to 7
     - PLEN
     - 76
   * - 8 to 71
     - submission queue entry (SQE); the command identifier (CID) is SQE bytes 2 and 3
     -
   * - 72 to 75
     - HDGST, CRC32C over bytes 0 to 71
     -

CRC32C is the Castagnoli CRC as used by NVMe/TCP and iSCSI: reflected
polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, stored
little-endian (the CRC32C of the ASCII string ``123456789`` is 0xE3069283).
The computed CRC32C of bytes 0 to 71 is also the command's signature.

A capsule is classified when its last beat is accepted:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``cap_in_last`` on the first or second beat, or not on the third beat
     - malformed: dropped, ``CNT_MALFORMED`` counts one; a capsule without
       ``last`` on its third beat is consumed until its ``last`` beat
   * - three beats, but PDU type, HLEN, PDO, PLEN or HDGSTF wrong
     - malformed: dropped, ``CNT_MALFORMED`` counts one
   * - three beats, header right, HDGST differs from the computed CRC32C
     - digest error: dropped, ``CNT_DIGEST_ERR`` counts one
   * - otherwise
     - a valid command, looked up in the outstanding table

A malformed or errored capsule produces nothing at ``cmd_out`` or
``rsp_out``.

Retry suppression
-----------------

Every valid command is identified by its queue (``cap_in_qid``) and CID, and
carries its signature. The outstanding table holds at most one entry per
queue and CID. An entry is *in flight* from the command's allocation until
its response capsule has been accepted into the response path, and *done*
after that, whether or not the entry's write has reached the table. At the
ports: a capsule whose last beat is accepted at or after the edge that
accepts the earlier command's response at ``rsp_out`` finds that command
done, for every traffic. A capsule whose last beat comes before that edge
may find the command in flight or done.

.. list-table::
   :header-rows: 1

   * - entry for this queue and CID
     - outcome
     - counter
   * - in flight, same signature
     - dropped (duplicate in flight)
     - ``CNT_DUP_DROP``
   * - in flight, other signature
     - dropped (CID reused while outstanding)
     - ``CNT_CID_CONFLICT``
   * - done, same signature, age below the window
     - replayed: a response capsule with the stored completion
     - ``CNT_REPLAY``, and ``CNT_RETRY_HIT`` if the stored status is an
       error with Do Not Retry clear
   * - done, other signature, or age at or above the window
     - new command, placed in that same entry
     - ``CNT_CMD_SENT``
   * - none
     - new command, placed in a free way of its set
     - ``CNT_CMD_SENT``

Age is the current epoch minus the epoch at which the entry became done,
modulo 32. A window of 0 makes every done entry expired, so no command is
replayed.

A new command is sent at ``cmd_out`` with its tag and queue. The tag is
``{way[1:0], set[8:0]}``. The set is the remainder of the 24-bit value
``{qid[7:0], cid[15:0]}`` (bit ``i`` the coefficient of ``x^i``) divided by
the primitive polynomial ``x^9 + x^4 + 1`` over GF(2). The way is the one
that held the same queue and CID if any; otherwise the lowest-numbered free
way; otherwise the done way of greatest age (lowest-numbered on a tie). When
all four ways of the set are in flight and none holds the command's queue and
CID, the command waits until one of them becomes done, and ``cap_in_ready``
stays low meanwhile once the capsules behind it fill the engine.

Commands leave ``cmd_out`` in the order in which their capsules were
accepted. Replays leave ``rsp_out`` in capsule order among themselves, and
responses to completions in the order in which the completions were accepted;
between replays and completions the order is free.

Completion and response
-----------------------

A completion at ``cpl_in`` names the tag of a command in flight. Its entry
must be in flight and must have no earlier completion still being processed;
otherwise it is a stray: dropped, counted in ``CNT_CPL_STRAY``, and the
stored completion of that tag is left unchanged. An accepted completion is
stored under its tag, and one response capsule is posted for it. After the
response capsule has been accepted into the response path the entry becomes
done, stamped with the epoch of that moment, and with its retry flag set when
the status is an error (status code type or status code non-zero) with Do Not
Retry clear.

Completions accepted after a core reset and before ``CTRL.ENABLE`` is first
set are discarded and counted in ``CNT_CPL_DISCARD``; no entry is in flight
then. Once ``ENABLE`` has been set, every completion is processed as above,
whatever ``ENABLE``'s later value.

The response capsule is one beat with ``rsp_out_last`` high and
``rsp_out_qid`` the command's queue:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 7
     - PDU type 0x05, flags 0x01 (HDGSTF), HLEN 24, PDO 0, PLEN 28
   * - 8 to 23
     - completion queue entry (CQE)
   * - 24 to 27
     - HDGST, CRC32C over bytes 0 to 23
   * - 28 to 31
     - zero

The CQE is the stored completion with these fields replaced at each posting
(replays included): DW2 bits 15:0 SQ head pointer (SQHD), DW2 bits 31:16 SQ
identifier (SQID), DW3 bits 15:0 the command's CID, DW3 bit 16 the phase tag.
DW0, DW1 and DW3 bits 31:17 (the status field) are the backend's.

Each posting on a queue advances that queue's SQ head and CQ tail by one,
modulo their sizes, in the order of postings:

* ``SQHD`` is the SQ head after the advance: ``head = (head == SQ_LAST) ? 0 : head + 1``.
* The phase tag is the inverse of the CQ context's phase bit before the
  advance; ``tail = (tail == CQ_LAST) ? 0 : tail + 1``, and the phase bit
  toggles when the tail wraps to 0. With contexts cleared, the first pass
  reports phase 1.

Responses leave ``rsp_out`` in the order of their postings. Back-to-back
postings on one queue are allowed in consecutive cycles.

Latency and rate
----------------

These figures are printed by the testbench (``FIGURE`` lines) and bound by
the specification:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - ``cmd_interval_cycles``
     - mean cycles between accepted last beats of capsules in the workload's
       steady window, capsules offered back to back
     - at most 3.0
   * - ``cpl_interval_cycles``
     - mean cycles between accepted completions in the same window,
       completions offered back to back
     - at most 2.0
   * - ``new_latency_cycles``
     - cycles from the edge that accepts a new command's last beat to the
       first cycle of its ``cmd_out_valid``, with ``cmd_out_ready`` high
       throughout, the command's set not full and no earlier command waiting
       ahead of it
     - at most 9
   * - ``dup_latency_cycles``
     - cycles from the edge that accepts a replayed duplicate's last beat to
       the first cycle of its ``rsp_out_valid``, with ``rsp_out_ready`` high
       throughout and no earlier posting waiting ahead of it
     - at most 13

The block accepts one capsule beat every cycle and one completion every cycle
while its buffers have room. ``cap_in_ready`` falls when the staging buffer,
the replay buffer or the lookup has no room for three more capsules.
``cpl_in_ready`` falls when the completion path is full, which happens when
``rsp_out_ready`` is held low, when completions and replays together exceed
one posting a cycle, or when the entry writes that make commands done queue
up: a completion holds one of eight places from the read of its entry until
its entry is written done, and while all eight are held no further completion
is taken from the input queue. ``rsp_out`` is never held for these writes.

With its port ready, postings already made leave ``rsp_out`` one a cycle, and
commands already decided for sending leave ``cmd_out`` at no less than one
every three cycles. How fast the rest of a backlog drains depends on what it
holds: duplicates take decision slots without a command, a command waiting for
a full set holds the commands behind it, and completions share the tag memories
with the lookups.

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the
block raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid
while ``reg_ack`` is high; the requester lowers ``reg_req``; the block lowers
``reg_ack``. A new request starts only after ``reg_ack`` is low. Addresses are
byte addresses of 32-bit registers (``reg_addr[1:0]`` ignored). Unmapped
addresses read 0 and ignore writes. Counters are 32 bits, wrap, and are
cleared by a core reset; writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ``CTRL``
     - R/W
     - 0
     - bit 0 ``ENABLE``: accept capsules; while low, ``cap_in_ready`` is
       low. Completions are discarded only until ``ENABLE`` is first set
       after a core reset, and processed from then on. Capsules already accepted, and one cut
       by the write, are processed as usual; the cut one takes its remaining
       beats once ``ENABLE`` is set again.
   * - 0x0004
     - ``STATUS``
     - R
     - 0
     - bit 0 ``INIT_DONE``: the tables and contexts have been cleared after
       the last core reset
   * - 0x0008
     - ``WINDOW``
     - R/W
     - 8
     - bits 4:0: reconnect window in epochs. Its length in time is
       ``WINDOW`` x ``EPOCH_LEN`` cycles of ``clk``, so it follows the core
       clock's period (see ``EPOCH_LEN``).
   * - 0x000C
     - ``EPOCH_LEN``
     - R/W
     - 65536
     - bits 31:0: cycles of ``clk`` per epoch; a write below 4096 stores 4096.
       The epoch, and with it the reconnect window, is counted in core clock
       cycles, so the same setting gives a time 15% shorter at a 1 GHz core
       clock than at 850 MHz (1.000 ns against 1.176 ns a cycle); the
       integration notes (Fatsia-CPE integration notes, Clocks and resets)
       give both times for the reset values.
   * - 0x0010
     - ``EPOCH``
     - R
     - 0
     - bits 4:0: current epoch, counting up modulo 32
   * - 0x0020
     - ``CNT_CMD_SENT``
     - R
     - 0
     - new commands sent at ``cmd_out``
   * - 0x0024
     - ``CNT_REPLAY``
     - R
     - 0
     - duplicates replayed
   * - 0x0028
     - ``CNT_DUP_DROP``
     - R
     - 0
     - duplicates dropped while in flight
   * - 0x002C
     - ``CNT_CID_CONFLICT``
     - R
     - 0
     - commands dropped for a CID in flight with another signature
   * - 0x0030
     - ``CNT_DIGEST_ERR``
     - R
     - 0
     - capsules with a header digest error
   * - 0x0034
     - ``CNT_MALFORMED``
     - R
     - 0
     - malformed capsules
   * - 0x0038
     - ``CNT_CPL_POSTED``
     - R
     - 0
     - completions from ``cpl_in`` posted as responses; replays count only
       in ``CNT_REPLAY``
   * - 0x003C
     - ``CNT_CPL_STRAY``
     - R
     - 0
     - completions dropped as strays
   * - 0x0040
     - ``CNT_CPL_DISCARD``
     - R
     - 0
     - completions discarded after a core reset, before ``ENABLE`` was first
       set
   * - 0x0044
     - ``CNT_RETRY_HIT``
     - R
     - 0
     - replays whose stored status is an error with Do Not Retry clear
   * - 0x0048
     - ``CNT_FREED``
     - R
     - 0
     - done entries freed by the sweeper
   * - 0x004C
     - ``CNT_SET_FULL``
     - R
     - 0
     - lookups that found their set full and waited
   * - 0x1000 + 8q
     - ``SQ_CTX[q]`` low word
     - R/W
     - 0
     - bits 15:0 ``SQ_LAST`` (SQ size minus one), bits 31:16 ``SQID``
   * - 0x1004 + 8q
     - ``SQ_CTX[q]`` high word
     - R/W
     - 0
     - bits 15:0 SQ head
   * - 0x1800 + 8q
     - ``CQ_CTX[q]`` low word
     - R/W
     - 0
     - bits 15:0 ``CQ_LAST`` (CQ size minus one)
   * - 0x1804 + 8q
     - ``CQ_CTX[q]`` high word
     - R/W
     - 0
     - bits 15:0 CQ tail, bit 16 phase

Reserved bits read 0. The queue contexts ``q`` = 0 to 255 live in SRAM.
Firmware sets a queue's sizes and SQID before traffic on it, and writes a head
no greater than ``SQ_LAST`` and a tail no greater than ``CQ_LAST``. A write to
a context word while postings on that queue are in progress takes effect
between two postings: for the low word the postings that follow use it; for
the high word a posting in the same or the next cycle may overwrite it, so
firmware writes pointers only while the queue is idle.

Sweeper
-------

The epoch counter advances every ``EPOCH_LEN`` cycles; a new ``EPOCH_LEN``
applies from the next advance, and the running epoch keeps the length it
started with. The sweeper visits every entry at least once an epoch and frees
each done entry whose age has reached ``WINDOW``; a freed entry is counted in
``CNT_FREED``. A command whose entry is done but expired is treated as new
whether or not the sweeper has freed it yet.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - register port
   * - ``rst_n`` low
     - all state lost: capsules, commands and responses in progress are
       dropped; ``cap_in_ready``, ``cpl_in_ready``, ``cmd_out_valid`` and
       ``rsp_out_valid`` low; registers and counters to reset values
     - a request waits, unacknowledged. A request whose access was done
       before the reset may be acknowledged during it or the clear, with
       that access's read data; a write so acknowledged is lost with the
       reset.
   * - ``rst_n`` high, clear running
     - the outstanding table and queue contexts are written to zero in 256
       cycles; ``cap_in_ready`` and ``cpl_in_ready`` low; ``INIT_DONE`` low.
       ``cpl_in_ready`` rises 257 cycles after the domain leaves reset.
     - a request waits, unacknowledged
   * - clear done, ``ENABLE`` not yet set
     - ``cap_in_ready`` low; completions accepted and discarded
     - requests served
   * - ``ENABLE`` cleared after being set
     - ``cap_in_ready`` low; commands in flight complete: their completions
       are processed and their responses posted
     - requests served
   * - ``reg_rst_n`` low
     - core traffic continues
     - ``reg_ack`` low; a request is ignored; a write already passed to the
       core may or may not take effect, so firmware repeats it
   * - ``reg_rst_n`` high
     - unchanged
     - a request is served, from the first ``reg_clk`` cycle

Each reset pin is taken by two flops of its own clock, so a domain enters
reset at the third rising edge of its clock at which the pin is low, and
leaves it at the second rising edge after the pin rises. The pin must stay
low for at least four edges of its clock. The rows above apply from the third
edge on: the outputs named there are low from then until the domain leaves
reset, and a transfer accepted in the two cycles before is lost with the rest
of the domain's state.

After ``rst_n`` rises, the first beat accepted at ``cap_in`` starts a
capsule, so a capsule cut by the reset must not be resumed. A completion
returned by the backend for a command sent before a core reset can't be told
from one for a new command with the same tag, so firmware drains or resets
the backend's outstanding commands before it sets ``ENABLE``. No port
accepts a transfer while the logic behind it is in reset.

Scan
----

``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out``
(flops of ``clk`` and of ``reg_clk`` in separate chains). The memories'
enables are held off while ``scan_en`` is high, so a shift leaves their
contents unchanged. In functional mode ``scan_en`` is low and the scan
outputs carry no meaning.

Late change: re-execution
-------------------------

The revision with the late change differs from the base in one outcome. A
command whose entry is done with its retry flag set is executed again instead
of replayed. The ports, the register map and every other rule of this
document stay as in the base.

The retry flag is the entry's ``retry`` bit. It is set by the done write when
the status that the backend returned is an error with Do Not Retry clear, and
cleared by every allocation. In the CQE's DW3 (``cpl_in_data[127:96]``):

.. list-table::
   :header-rows: 1

   * - bits of ``cpl_in_data``
     - field
     - use
   * - 120:113
     - status code (DW3 bits 24:17)
     - error when non-zero
   * - 123:121
     - status code type (DW3 bits 27:25)
     - error when non-zero
   * - 126:124
     - Command Retry Delay, More
     - ignored
   * - 127
     - Do Not Retry (DW3 bit 31)
     - retry flag only when clear

Lookup outcomes that change, for a command whose entry is done with the same
signature and an age below the window:

.. list-table::
   :header-rows: 1

   * - stored status
     - outcome
     - counters
   * - error with Do Not Retry clear
     - re-executed: the command is sent at ``cmd_out`` with the entry's own
       tag, and no response capsule is posted for this capsule
     - ``CNT_RETRY_HIT`` at the decision, ``CNT_CMD_SENT`` when it leaves
       ``cmd_out``
   * - success, or error with Do Not Retry set
     - replayed as in the base
     - ``CNT_REPLAY``

A re-execution is a new command placed in its own entry. The entry becomes
in flight with the same queue, CID and signature, ``done`` and ``retry``
clear. The stored completion stays until the re-execution's completion is
accepted. The command leaves ``cmd_out`` in capsule order with the other new
commands and within the new-command latency bound. Its completion is
accepted, stored and posted as one response capsule, and then makes the entry
done with the new status, so the next resend is replayed or re-executed by
that status.

In this revision ``CNT_RETRY_HIT`` (0x0044) counts re-executed commands, and
``CNT_REPLAY`` does not count them.

Requests that meet on one entry have these outcomes:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - resend while the first execution is in flight, its completion not
       yet posted
     - dropped as a duplicate in flight (``CNT_DUP_DROP``), as in the base
   * - resend after the first execution's response has been posted (entered
       the response path) and before the edge that accepts it at ``rsp_out``
     - order free: dropped as a duplicate in flight or re-executed
   * - resend whose last beat is accepted at or after that edge
     - re-executed, while the entry is still in the table
   * - further resends while the re-execution is in flight, back to back
       included
     - each dropped as a duplicate in flight (``CNT_DUP_DROP``); the first
       resend after the response is the only one executed
   * - the same command after the re-execution's response has been accepted
     - replayed or re-executed by the new status
   * - command with the same queue and CID and another signature, entry done
       with the retry flag set
     - new command placed in that same entry, as in the base;
       ``CNT_RETRY_HIT`` does not count it
   * - the same while the re-execution is in flight
     - dropped as a CID conflict (``CNT_CID_CONFLICT``)
   * - resend at or past the window, or after a new command of a full set
       has taken the done entry
     - new command as in the base, in any free or evicted way;
       ``CNT_RETRY_HIT`` does not count it
   * - sweeper visit of the entry
     - the sweeper frees only entries at or past the window, which are never
       re-executed; a free read before the re-execution's allocation write
       is cancelled, so the re-execution is never freed while in flight
   * - completion for the tag whose entry check finds the entry done (a
       stray, or a repeat of the first execution's completion)
     - stray: dropped and counted in ``CNT_CPL_STRAY``; the stored
       completion and the retry flag stay, and the next resend is still
       re-executed
   * - repeat of the first execution's completion whose entry check comes
       after the re-execution's allocation write, whenever it was accepted
     - taken as the re-execution's completion, since the tag carries no
       generation; the re-execution's own completion is then a stray. A
       completion is classified at its entry check, not at the edge that
       accepts it
   * - capsules of other commands, replays and completions
     - unaffected; between the re-execution at ``cmd_out`` and replays or
       completions at ``rsp_out`` the order is free

The backend must return exactly one completion for each command sent at
``cmd_out``, and each re-execution is a command of its own. A repeat can't be
told from the next execution's completion (Fatsia-CPE design review, Model
checking, M1).
