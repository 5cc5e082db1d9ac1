========================
Sketch engine interface
========================

The sketch engine takes packet headers on its west edge, reports keys whose
count changed by at least a threshold on its east edge, and is configured
and read over a register ring on its south edge. This page gives what you
can see at those ports and registers, with every number and rule that you
need to verify the block. The design behind it is described in the Sketch
engine specification.

Every signal on ``clk`` is sampled and changes on the rising edge of
``clk``, and every signal on ``ring_clk`` on the rising edge of
``ring_clk``. Cycle counts below are in cycles of the named clock, and
"edge" means a rising edge. Values are given for ``ROWS`` = 6 where they
depend on it.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps (1.0 ns in release 1.1)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a header is present
   * - ``hdr_key``
     - in
     - 32
     - ``clk``
     - IPv4 destination of the header
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a report is present, low during a core reset
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - report, not specified while ``rpt_valid`` is low
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the sink takes the report at this edge
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte is present, low during a ring reset
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte, not specified while ``ring_out_valid`` is low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional use, scan shift enable
   * - ``scan_in``
     - in
     - 16
     - chain clock
     - scan chain inputs, ignored in functional use
   * - ``scan_out``
     - out
     - 16
     - chain clock
     - scan chain outputs, not specified in functional use

In functional use you must hold ``test_mode`` and ``scan_en`` at 0.


Headers
=======

A header is an edge of ``clk`` at which ``hdr_valid`` is high, and
``hdr_key`` is taken at that edge. The port has no backpressure. You must
leave ``hdr_valid`` low for at least one cycle between two headers, and the
outcome of headers in consecutive cycles is not specified. Subject to that
rule, you can offer a header every two cycles for any length of time.

The core works in slots of two cycles, counted from the end of the core
reset. A header taken in the second cycle of a slot waits one cycle in the
slot aligner and enters the pipeline with the next slot, so each header
takes exactly one slot and no slot gets two. The aligner adds latency only.

Every header taken while the core is out of reset is counted exactly once:

* It is applied, and ``HEADERS_APPLIED`` counts it, when
  ``STATUS.ENABLED`` is 1 in the slot that it takes. It then adds one to
  its bucket in every row, in the open epoch (see Epoch timing for headers
  near a close).
* Otherwise it is dropped, and ``HEADERS_DROPPED`` counts it.

Either counter shows a header from the third ``clk`` edge after it is
taken.

Headers taken while the core is in reset are ignored and not counted. A
maintenance operation (clear, scan or query) never delays or displaces a
header.

A source that breaks the spacing rule corrupts the counts, and nothing at
the ports shows it, so the block watches the rule. ``STATUS.HEADER_SPACING``
is set when ``hdr_valid`` is high at two consecutive ``clk`` edges at which
the core is out of reset, whether the engine is enabled, disabled or in an
init sweep. A header at the first edge out of reset therefore does not pair
with one at the edge before it (see Resets). The flag stays set until
``CLEAR_FLAGS`` or a core reset, and the headers that broke the rule still
have an unspecified outcome.


Epochs and reports
==================

Epoch timing
------------

An epoch closes ``EPOCH_LENGTH`` cycles after the previous close, or after
the end of the last init sweep, whichever is later. The epoch timer counts
only while ``STATUS.ENABLED`` is 1, and it restarts from 0 at every close
and at the end of every init sweep. A close also waits until the scan that
followed the previous close is complete. While it waits,
``STATUS.CLOSE_HELD`` is 1, and ``CLOSES_HELD`` counts the held close once.
The close then happens as soon as the scan completes, and the next epoch is
counted from there. Headers are still applied while a close is held, so a
held epoch is longer than ``EPOCH_LENGTH``.

An init sweep or a disabling commit cancels a held close. ``CLOSE_HELD``
falls, the close is never taken, ``EPOCH`` keeps its value, and the next
epoch is counted from the end of the next sweep.

The scan of a close uses idle slots only (256 of them, plus the time to
write its list), so with no idle slot the close after it is held for as
long as the traffic lasts. A scan ends, with its list written, at most 64
cycles after its last idle slot, plus one cycle for each heavy bucket of the
scan. The report of a query is queued within 200 cycles after the query's
slot.

The exact cycle of a close is not visible at the ports. A testbench that
predicts the closes from the rules above must allow any header taken within
32 cycles of a predicted close to count in either of the two epochs. It
still counts in exactly one, and the headers taken before one cut count in
the old epoch, the later ones in the new, alike in every row. After an
abandoned decode the close waits for the queries already issued, which moves
it and the start of the next epoch by up to about 100 cycles.

``EPOCH`` holds the number of the open epoch. It starts at 0 after a core
reset, advances by one at each close and wraps from 2047 to 0.

Full epochs
-----------

An epoch is full when it started at a close or at the end of an init sweep
and closed when its timer reached ``EPOCH_LENGTH``, without being held. A
close decodes only when the epoch that it ends and the epoch before it were
both full and ran with the same ``EPOCH_LENGTH``. At every other close the
scan rolls every bucket but lists nothing, no decode or report follows, and
``DECODES_SKIPPED`` counts the close.

Only a close held for the scan (``CLOSE_HELD``) makes an epoch not full. A
close that waits only for an abandoned decode to drain, which takes some
tens of cycles (see Reported keys), still ends a full epoch.

The length of an epoch is the exact ``EPOCH_LENGTH`` value that its timer
was started with, at the close or the end of the sweep that began it. Values
committed in between do not count, so a length that is changed and restored
before the close skips nothing.

An init sweep clears the record of full epochs, so the first close after a
sweep never decodes. This is the warm-up, and decoding starts at the second
close at the earliest. ``STATUS.WARMUP`` is 1 whenever the next close would
not decode, which includes the time after a core reset, while the engine is
disabled and during every init sweep.

For example, a held close skips two decodes, its own and that of the next
close, because both compare the stretched epoch. When ``EPOCH_LENGTH`` goes
from 500,000 to 2,000,000 cycles, the close that ends the first long epoch
is skipped, and the close after it decodes two long epochs.

Reported keys
-------------

At every close that decodes (see Full epochs), the engine decodes the epoch
e that has just closed. For a bucket of a row, let last be the number of headers
applied in epoch e whose keys hash to it, and prior the number applied in
epoch e-1, counting only headers applied since the last init sweep and each
saturated at 1,048,575 (2^20 - 1). When counts saturate and what is then
reported is given in the Sketch engine specification, section Memories and
the bucket format. T is the ``THRESHOLD`` taken at the close of e, including
a value that was pending until that close. The list and the queries of the
decode both use T, whatever is committed while the decode runs. The decode
then works as follows:

1. A bucket is heavy when ``|last - prior| >= T``. Each row lists its heavy
   buckets in increasing order of the bucket index and keeps the first D,
   the list depth (32 for ``ROWS`` 5 to 8, 16 for ``ROWS`` = 4). Every
   further heavy bucket is dropped, ``LIST_DROPPED`` counts it, and
   ``STATUS.LIST_OVERFLOW`` is set.
2. A candidate is a mixed key m whose bucket is listed in every row. The
   number of candidates is shown in ``CANDIDATES``. If any row lists no
   bucket, there is no candidate.
3. For each candidate, in increasing order of m, the engine takes the
   minimum over the rows of last and of prior in the buckets of m, and
   ``change = min(last) - min(prior)``. When ``|change| >= T``, it queues the
   report ``{e[10:0], change, key}``, where key is the unmixed candidate.

The hash and mix that define "the bucket of m" and "unmixed" are given in
the Sketch engine specification, section Units and pipeline, with the
masks and keys in effect (see Registers).

A decode with no candidates ends once its lists are loaded and searched,
which takes no idle slot. Any other decode must end
before the next close. A close that finds it still running abandons it,
``OVERRUNS`` counts it, and ``STATUS.OVERRUN`` is set. The close then waits
until the queries already issued have drained. A held close happens in the
cycle in which the scan that held it ends, so the decode that this scan
would have started is abandoned in the same way and counted once, even if
it would have found no candidates. The reports delivered for an abandoned
decode are the first ones, in order, of the full list above, and each
carries the counts of epoch e.

An overrun is counted only when a running decode is abandoned. A held close
whose scan belongs to a close that did not decode counts none, and neither
does a disable or an init sweep, which drop a scan or decode in progress in
the same way.

Report channel
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Bits of ``rpt_data``
     - Field
     - Contents
   * - 63:53
     - epoch
     - the closed epoch e
   * - 52:32
     - change
     - ``min(last) - min(prior)``, 21-bit two's complement
   * - 31:0
     - key
     - the IPv4 destination

A report transfers at an edge at which ``rpt_valid`` and ``rpt_ready`` are
both high. ``rpt_valid`` rises whether or not ``rpt_ready`` is high, and
once it is high, ``rpt_valid`` and ``rpt_data`` hold until the transfer.
``rpt_ready`` may change in any cycle and acts at the edge that ends it,
with no cycle of delay. Reports leave in the order in which they were
queued, each exactly once.

The queue holds 258 reports (256 in its memory and two in its output
buffer). ``REPORTS_QUEUED`` counts every report put into it. A report that
arrives while the queue is full is dropped, ``REPORTS_DROPPED`` counts it, and
``STATUS.REPORT_DROP`` is set. A transfer at the same edge does not make
room for it. The decode never waits for the queue. The report memory has a
single port and each arriving report takes its cycle, so while a decode
queues a report in every slot the queue passes on at most one report a
slot, and a sink that is not ready in every cycle can fill it.


Configuration ring
==================

Frames
------

A frame is seven bytes, sent in consecutive cycles with ``ring_in_valid``
high.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Byte
     - Name
     - Contents
   * - 0
     - head
     - bits 7:6 op, bit 5 done, bits 4:0 hop
   * - 1
     - address
     - register address
   * - 2 to 5
     - data
     - register data, least significant byte first
   * - 6
     - status
     - bit 0 error, bit 1 refused, bits 7:2 passed on unchanged

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Op
     - Name
     - Owner's action
   * - 00
     - no-op
     - sets done
   * - 01
     - read
     - sets done, replaces the data bytes with the register's value
   * - 10
     - write
     - sets done, writes the register as it passes the status byte on
   * - 11
     - reserved
     - sets done and error

The node handles each frame by its head byte:

* A frame with done set passes unchanged.
* A frame with done clear and a nonzero hop passes with hop decreased by
  one.
* A frame with done clear and hop zero is owned by this node, which acts as
  the table above says. The data bytes of a write pass unchanged. The owner
  ORs its error and refused bits into the status byte and passes the other
  bits on, so you should send the status byte as 0.

A read takes the register's value in the cycle in which the address byte
arrives, and sends all four data bytes from that copy, so a value is never
torn. A read returns every write of an earlier frame, and it returns 0 for
an address that the map does not hold.

The owner sets error for a read or write of an address that the map does not
hold, a write to a read-only register, a write of ``EPOCH_LENGTH`` below
32,768, and the reserved op. It sets refused for a write to any address from
0x00 to 0x3F while a commit is pending, and for a write to ``COMMIT`` while
``STATUS.CORE_IN_RESET`` is 1. Both bits can be set in one frame, so a write
to an unmapped address below 0x40 while a commit is pending returns both. A
write changes nothing if the owner sets either bit. Bits that the sender set
do not stop it.

Framing and latency
-------------------

Frames are delimited by gaps, and you must leave ``ring_in_valid`` low for
at least one cycle between two frames. A frame starts with a valid byte
that follows a cycle with ``ring_in_valid`` low. Its first seven bytes are
the frame. Further valid bytes in the same run pass on unchanged and are
otherwise ignored. A run of fewer than seven bytes is a cut-short frame. It
is passed on, handled as a full frame as far as it goes, and writes nothing,
here or downstream.

Every node delays the stream by exactly two cycles of ``ring_clk``. A byte
that the node samples on ``ring_in`` at edge k is on ``ring_out`` after edge
k+1, and the next node samples it at edge k+2. The valid bit is delayed
with it, so gaps keep their length.

After a ring reset, the node passes nothing on (``ring_out_valid`` stays
low) until it has sampled ``ring_in_valid`` low at the last edge in reset
(the second edge after ``ring_rst_n`` rises) or later. The rest of a frame
that was in progress is swallowed, so a node leaving reset never passes a
fragment on. A ring reset in the middle of a frame leaves the part already
passed on as a cut-short frame downstream.


Registers
=========

Registers are 32 bits wide. Registers 0x00 to 0x3F are the ring-side
staging registers, and a read returns the staging value, which is not
necessarily the one that the core uses (see Commits). Registers 0x40 to
0x4B are read from a status mirror, except ``STATUS`` bits 10 and 11, which
are kept on the ring side that the core refreshes continuously. A
mirrored value is at most 10 ``ring_clk`` cycles old when the address byte
of the read is sampled, and all mirrored registers come from one ``clk``
cycle. In the first 10 ``ring_clk`` cycles after a ring reset the mirror
can still hold its reset values. Counters wrap, unless the table says
otherwise. Unused bits read 0 and are ignored when written.

.. list-table::
   :header-rows: 1
   :widths: 10 17 7 13 53

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x00000000
     - see the CONTROL table
   * - 0x01
     - ``EPOCH_LENGTH``
     - rw
     - 0x0007A120
     - epoch length in ``clk`` cycles (reset 500,000)
   * - 0x02
     - ``THRESHOLD``
     - rw
     - 0x000003E8
     - bits 19:0, the heavy-change threshold (reset 1,000)
   * - 0x03
     - ``MIX_KEY0``
     - rw
     - 0x243F6A88
     - key of mix round 0
   * - 0x04
     - ``MIX_KEY1``
     - rw
     - 0x85A308D3
     - key of mix round 1
   * - 0x10 + 2r + b
     - ``HASH_MASK(r, b)``
     - rw
     - see below
     - mask of hash bit b in row r, for r below ``ROWS``
   * - 0x3F
     - ``COMMIT``
     - rw
     - 0x00000000
     - a write with any data starts a commit, a read returns the pending
       flag in bit 0
   * - 0x40
     - ``STATUS``
     - r
     - 0x00060000
     - see the STATUS table, 0x00080000 after reset in the eight-row
       derivative
   * - 0x41
     - ``EPOCH``
     - r
     - 0
     - bits 10:0, the open epoch
   * - 0x42
     - ``HEADERS_APPLIED``
     - r
     - 0
     - headers applied
   * - 0x43
     - ``HEADERS_DROPPED``
     - r
     - 0
     - headers dropped while disabled or sweeping
   * - 0x44
     - ``REPORTS_QUEUED``
     - r
     - 0
     - reports put into the queue
   * - 0x45
     - ``REPORTS_DROPPED``
     - r
     - 0
     - reports dropped at a full queue
   * - 0x46
     - ``LIST_DROPPED``
     - r
     - 0
     - heavy buckets dropped from full list rows
   * - 0x47
     - ``OVERRUNS``
     - r
     - 0
     - decodes abandoned by a close
   * - 0x48
     - ``CANDIDATES``
     - r
     - 0
     - bits 15:0, candidates of the last decode whose enumeration ended,
       saturating at 0xFFFF
   * - 0x49
     - ``GENERATION``
     - r
     - 0
     - commits applied by the core since its reset
   * - 0x4A
     - ``CLOSES_HELD``
     - r
     - 0
     - closes held for an incomplete scan
   * - 0x4B
     - ``DECODES_SKIPPED``
     - r
     - 0
     - closes that did not decode (see Full epochs)

Every other address, including a ``HASH_MASK`` address for a row at or
above ``ROWS``, is an error. The head has six rows, so 0x1C to 0x1F are
errors there. The eight-row derivative (``SKETCH_ROWS`` 8) has every row of
the table below, and its ``STATUS`` reads 0x00080000 after reset. Every
other register, port and behaviour of the derivative is that of the head. The reset values of the status registers are
those of the core after its reset, as the mirror shows them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18

   * - Row r
     - ``HASH_MASK(r, 0)``
     - ``HASH_MASK(r, 1)``
     - Addresses
   * - 0
     - 0xE43170F1
     - 0x64CD9478
     - 0x10, 0x11
   * - 1
     - 0x423CDE8E
     - 0xC370A794
     - 0x12, 0x13
   * - 2
     - 0x2BA9DACA
     - 0x4E95022B
     - 0x14, 0x15
   * - 3
     - 0x2B4986FE
     - 0xA378BE0B
     - 0x16, 0x17
   * - 4
     - 0x144F4FB1
     - 0x5965DCBE
     - 0x18, 0x19
   * - 5
     - 0x95E992EA
     - 0x413EAEBB
     - 0x1A, 0x1B
   * - 6
     - 0x6BDD1866
     - 0x73678F5C
     - 0x1C, 0x1D
   * - 7
     - 0xCA3FC189
     - 0x68723151
     - 0x1E, 0x1F

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Field
     - Use
   * - 0
     - ``ENABLE``
     - the engine counts headers and decodes
   * - 1
     - ``CLEAR``
     - start an init sweep, cleared in staging when the commit completes
   * - 2
     - ``CLEAR_FLAGS``
     - clear the sticky flags and the event counters, cleared in staging
       when the commit completes

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``ENABLED``
     - headers are applied, 0 during every init sweep
   * - 1
     - ``SWEEPING``
     - an init sweep runs
   * - 2
     - ``SCANNING``
     - the scan of a close runs, from the close until its last word returns
       from the rows, up to 40 x ``ROWS`` - 12 cycles (228 at six rows, 308 at
       eight) before its list is written
   * - 3
     - ``DECODING``
     - a decoding close is in progress, from the close through its scan and
       enumeration until its last query has completed
   * - 4
     - ``WARMUP``
     - the next close would not decode (see Full epochs)
   * - 5
     - ``LIST_OVERFLOW``
     - sticky, a heavy bucket was dropped from a full list row
   * - 6
     - ``OVERRUN``
     - sticky, a close abandoned a decode
   * - 7
     - ``CLOSE_HELD``
     - a close waits for the scan to complete
   * - 8
     - ``REPORT_DROP``
     - sticky, a report was dropped at a full queue
   * - 9
     - ``MASK_IGNORED``
     - sticky, a commit while enabled carried changed masks or keys
   * - 10
     - ``CORE_IN_RESET``
     - the core is in reset, as the ring side sees it (not mirrored)
   * - 11
     - ``COMMIT_ABORTED``
     - sticky on the ring side, the last commit was aborted by a core reset
       (see Commits)
   * - 12
     - ``HEADER_SPACING``
     - sticky, headers arrived in consecutive cycles (see Headers)
   * - 31:16
     - ``ROWS``
     - the number of rows, a constant

``CLEAR_FLAGS`` clears bits 5, 6, 8, 9 and 12 of ``STATUS`` and the counters
``HEADERS_APPLIED``, ``HEADERS_DROPPED``, ``REPORTS_QUEUED``,
``REPORTS_DROPPED``, ``LIST_DROPPED``, ``OVERRUNS``, ``CANDIDATES``,
``CLOSES_HELD`` and ``DECODES_SKIPPED``. It leaves ``EPOCH``,
``GENERATION`` and the ring-side bits 10 and 11 alone. A counted
event in the clearing cycle is lost, while a flag event in that cycle sets
its flag.


Commits
=======

The staging registers act on the core only through a commit. You write the
staging registers you need and then write ``COMMIT``:

1. If a commit is already pending, or ``STATUS.CORE_IN_RESET`` is 1, the
   write is refused. Otherwise the commit is pending (``COMMIT`` reads 1)
   from the edge at which the node passes the status byte of the
   ``COMMIT`` frame on.
2. The core copies every staging register in one cycle, between 10 and 20
   ``clk`` cycles after the edge at which the node samples that status
   byte, acknowledges it, and ``GENERATION`` counts the commit.
3. The commit completes only when the ring side has seen the core's
   acknowledge, within 8 ``ring_clk`` cycles after that same edge, so a
   write in a frame sent after one gap cycle is never refused for it.
   ``COMMIT`` then reads 0, ``CONTROL.CLEAR`` and ``CONTROL.CLEAR_FLAGS``
   read 0 in staging, and ``STATUS.COMMIT_ABORTED`` is cleared.
4. ``GENERATION`` shows the commit in every status read whose address byte
   is sampled after the mirror's age limit (see Registers) has passed since
   ``COMMIT`` read 0.

Between steps 1 and 3 every staging write is refused (status bit refused),
which keeps the copied data stable. Reads are served as usual.

If ``STATUS.CORE_IN_RESET`` rises while a commit is pending, before the
ring side has seen the acknowledge or in the same ``ring_clk`` cycle, the
commit is aborted. Once the ring side has seen the acknowledge, a later core
reset does not abort the commit, which completes as in step 3. After an
abort, ``COMMIT`` reads 0, ``CONTROL.CLEAR`` and ``CONTROL.CLEAR_FLAGS``
keep their staging values, and ``STATUS.COMMIT_ABORTED`` is set. It stays
set until a later commit completes or a ring reset. Note that a commit written just before the core
enters reset is accepted and then aborted, because ``CORE_IN_RESET``
follows the core reset with a delay (see Resets). After a core reset you
should poll ``STATUS`` until ``CORE_IN_RESET`` reads 0 before you commit,
and check ``COMMIT_ABORTED`` after the commit.

A reset of either domain during a commit lets the core apply the commit
whole or not at all, and ``GENERATION`` tells you which.

What the core does with a commit depends on whether it was enabled
(``STATUS.ENABLED``) in the cycle in which it applied the commit. A commit
during an init sweep finds the core disabled, also when the sweep was
started by a commit with ``ENABLE`` = 1. It loads every field and restarts
the sweep, and ``ENABLE`` takes the value of this last commit. The init sweep
of a commit ends, and ``ENABLED`` rises if the commit set ``ENABLE``, 512 to
520 ``clk`` cycles after the core copies the commit, unless a later commit
restarts it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Field
     - Core disabled
     - Core enabled
   * - every commit
     - all fields load at once, and an init sweep starts (a running sweep
       restarts)
     - the fields act as the rows below say
   * - ``ENABLE`` = 1
     - ``ENABLED`` rises when the sweep ends
     - no change
   * - ``ENABLE`` = 0
     - the engine stays disabled
     - ``ENABLED`` falls at once, the epoch timer stops, and a scan or
       decode is abandoned
   * - ``CLEAR`` = 1
     - no further effect
     - an init sweep starts, ``ENABLED`` is 0 until it ends, and a scan or
       decode is abandoned
   * - ``THRESHOLD``, ``EPOCH_LENGTH``
     - in effect at once
     - in effect at the next close or at the end of the next init sweep,
       whichever comes first
   * - ``MIX_KEY0/1``, ``HASH_MASK``
     - in effect at once
     - ignored, and ``STATUS.MASK_IGNORED`` is set if any differs from
       the value in use
   * - ``CLEAR_FLAGS`` = 1
     - flags and counters cleared
     - flags and counters cleared

Note that an ignored mask or key stays in staging, where a read shows it
although the core does not use it. To change masks or keys, you commit
``ENABLE`` = 0 first and then commit the new values with ``ENABLE`` = 1.
A close that happens in the same cycle as a commit takes the threshold and
epoch length in effect before that commit.


Resets
======

Each reset pin must be held low for at least 8 ``ring_clk`` cycles (80 ns,
which is 96 ``clk`` cycles at 833 ps and 80 at 1.0 ns), and both clocks must
run throughout. That covers the synchronizer of each domain (up to three
edges), one edge to clear its registers, and the synchronizer into the other
domain with one more edge there to clear that side of the commit and status
handshakes.

Assertion and release are both synchronized. The core keeps working for
three ``clk`` edges after ``rst_n`` falls and is held in reset from the
fourth. After ``rst_n`` rises, the core is out of reset from the fourth
``clk`` edge on, and a header sampled at that edge is counted (as dropped,
because the engine is disabled after a reset). Headers sampled at the
first three edges are ignored. The ring node likewise works for two
``ring_clk`` edges after ``ring_rst_n`` falls and is out of reset from the
third edge after ``ring_rst_n`` rises. These counts assume that the pin
changes away from a clock edge. With ``test_mode`` at 1 the pins act
directly.

A core reset alone does this:

* Every core register takes its reset value. The configuration is the reset
  value of every register in the map, so the engine is disabled. The epoch,
  all counters, all flags and ``GENERATION`` are 0.
* The report queue is emptied, and the reports in it are lost.
  ``rpt_valid`` is low from the first edge in reset, even while a report
  waits for ``rpt_ready``.
* When the reset ends, an init sweep runs for 512 cycles. The engine stays
  disabled until you commit ``ENABLE`` = 1, which starts its own sweep.
* On the ring side, ``STATUS.CORE_IN_RESET`` reads 1 from at most 3
  ``ring_clk`` edges after the core enters reset. It falls within 3 ``clk``
  cycles and 3 ``ring_clk`` cycles after ``rst_n`` rises. Meanwhile the
  mirror reads the reset values, a ``COMMIT`` write is refused, and a
  pending commit is aborted (see Commits).
* The staging registers keep their values and still accept writes, so only
  a ``COMMIT`` write is refused. The ring passes frames and serves reads as
  usual. To restore the configuration you only commit again.

A ring reset alone does this:

* Every ring-side register takes its reset value. The staging registers
  hold the reset values, not the core's configuration, and ``COMMIT`` reads
  0. The status registers read their reset values until the mirror
  refreshes (see Registers).
* Frames in the node are lost, and the node passes nothing on until it has
  seen such a gap (see Framing and latency).
* A commit that was pending before the reset is applied whole or not at
  all (see Commits). ``STATUS.COMMIT_ABORTED`` reads 0.
* The core keeps counting, decoding and reporting with its configuration.
* Because staging now holds the reset values, a commit would apply them,
  including ``ENABLE`` = 0. You must rewrite every staging register that
  you use before the next commit.

Both resets together take both domains to their reset values. The core
then sweeps and stays disabled, the staging registers hold the reset values,
and the node waits for a gap.


Meeting points
==============

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two operations on one word in consecutive slots (any mix of update,
       scan, query and clear, on the same or other lanes)
     - as if each finished before the next began, through forwarding
   * - an update and a scan or query on one bucket
     - order free: last and prior are the same either way, and open counts
       every applied header
   * - a header and a maintenance operation in one slot
     - the header takes the slot, and the maintenance operation waits
   * - a header during the init sweep
     - dropped and counted in ``HEADERS_DROPPED``
   * - a header while the engine is disabled
     - dropped and counted in ``HEADERS_DROPPED``
   * - a header near a close
     - counts in exactly one of the two epochs (see Epoch timing)
   * - a header in the first cycles after ``rst_n`` rises
     - ignored while the core is still in reset, then counted as dropped
       (see Resets)
   * - headers in consecutive cycles
     - outcome of the headers not specified, ``HEADER_SPACING`` set in every
       engine state (see Headers)
   * - a header at the last edge in reset and one at the first edge out of
       reset
     - the first is ignored, and ``HEADER_SPACING`` is not set
   * - an epoch close during a scan
     - cannot happen, because the close is held until the scan completes
   * - an epoch close during a decode
     - the decode is abandoned and counted in ``OVERRUNS``, and its reports
       are cut short (see Reported keys)
   * - an epoch close during an init sweep
     - cannot happen, because the timer stops during the sweep
   * - an init sweep while a close is held
     - the held close is cancelled (see Epoch timing)
   * - a disabling commit or an init sweep during a scan or decode
     - both are abandoned, no overrun is counted
   * - a full list row
     - the lowest bucket indices are kept, the rest are dropped and counted
       (see Reported keys)
   * - a full report queue
     - the new report is dropped and counted in ``REPORTS_DROPPED``, even if
       a report transfers at the same edge
   * - a commit during a core reset
     - refused once ``CORE_IN_RESET`` is 1, otherwise aborted when it rises,
       with ``COMMIT_ABORTED`` set, and in no case survives the reset
   * - a commit during a ring reset
     - cannot be written, and one that was pending before the reset is
       applied whole or not at all
   * - a ring write to a staging register while a commit is pending
     - refused, the register is unchanged
   * - a second ``COMMIT`` write while a commit is pending
     - refused
   * - a read of a staging register while a commit is pending
     - served, with the staging value
   * - a status read during a core reset
     - the reset values, with ``CORE_IN_RESET`` at 1
   * - a commit of masks or keys while enabled
     - masks and keys ignored and ``MASK_IGNORED`` set, the other fields
       act
   * - a commit while any init sweep runs
     - ``ENABLED`` is 0, so all fields load, the sweep restarts, and
       ``ENABLE`` takes the value of this commit (see Commits)
   * - a commit and a close in the same cycle
     - the close uses the values in effect before the commit
   * - ``CLEAR_FLAGS`` and an event in the same cycle
     - the count is lost, the flag is set (see Registers)
   * - a frame whose first byte is sampled before the third edge after
       ``ring_rst_n`` rises
     - swallowed, nothing passed on
   * - a cut-short frame followed by a frame after one gap cycle
     - the first writes nothing, the second is handled normally
