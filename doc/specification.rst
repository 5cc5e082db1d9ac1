=============================
Sketch engine specification
=============================

The sketch engine counts packets per IPv4 destination in a reversible
count-min sketch and reports every key whose count changed by at least a
threshold between the two last closed epochs. One engine sits in each
400 Gb/s pipe of an access router. It is one flat hardened block,
``sketch_engine``, in ASAP7, with about 66,000 placed cells, six row SRAMs of
256 x 256 bits, a heavy-bucket list SRAM of 256 x 64 bits and a report queue
SRAM of 256 x 64 bits.

The block is built in two speed grades from the same RTL. The 1.2 GHz grade
(833 ps) is the head of the repository and becomes release 2.0, and the
1.0 GHz grade (1.0 ns) is release 1.1. Both take one header every two cycles,
so one block serves pipes clocked from 1.0 to 1.2 GHz.

Each header brings a 32-bit destination key. A keyed bijective mix scrambles
the key, and every row hashes the mixed key to a 10-bit bucket index through
its own XOR matrix. The row adds one to the bucket's open count. When an
epoch closes, the engine scans every bucket for a large change between the
two last closed epochs, lists the heavy buckets, inverts the hash by
enumeration against those lists, unmixes each candidate and confirms it by a
count-min point query. Confirmed keys leave on a 64-bit valid/ready report
port. A daisy-chained register ring on its own clock configures the block
and reads its status.

What is seen at the ports and registers, with every number that
verification needs, is given in the Sketch engine interface.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 10 44

   * - Name
     - Kind
     - func
     - shift
     - Notes
   * - ``clk``
     - core clock
     - 833 ps
     - 10 ns
     - every unit but the ring node, 1.0 ns in func for release 1.1
   * - ``ring_clk``
     - ring clock
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     -
     -
     - synchronized on ``clk`` by three flops, assertion and release
   * - ``ring_rst_n``
     - ring reset, active low
     -
     -
     - synchronized on ``ring_clk`` by two flops, assertion and release
   * - ``test_mode``
     - static test input
     - 0
     - 1
     - bypasses both reset synchronizers
   * - ``scan_en``
     - shift enable
     - 0
     - 1
     - also the test enable of every clock gate

The sign-off modes are ``func`` and ``shift``. No ASAP7 scan flop has an
asynchronous reset, so every register uses a synchronous active-high reset
from its own domain's synchronized reset (``core_reset`` on ``clk``,
``ring_reset`` on ``ring_clk``). The reset synchronizer is a plain chain of
flops that samples the pin, so assertion is synchronized as well as release.
A reset therefore reaches registers and clock-gate enables only on a clock
edge, which keeps a commit from being torn by a reset that arrives while the
core copies the configuration. With ``test_mode`` at 1 the synchronizer
output is the pin itself, which gives scan direct control of both resets.
The bypass is built as two kept terms, the pin ANDed with ``test_mode`` and
the synchronizer's last flop ANDed with its inverse, so that in the
functional mode the pin reaches nothing but the first flop of its
synchronizer.

Each domain's synchronized reset is also synchronized into the other domain
(three flops into ``clk``, two into ``ring_clk``). There it holds that side
of the commit and status handshakes in reset and makes the ring node refuse
a commit. Both clocks must run during a reset. The minimum reset length and
what a reset of one domain alone does are given in the Sketch engine
interface, section Resets.


Ports
=====

Every port goes straight into or out of a flop, with one exception.
``rpt_ready`` drives the load enables of the report output registers and the
pop of the output buffer in its own cycle, because a valid/ready channel
cannot work from a registered ready.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - west
     - header present
   * - ``hdr_key``
     - in
     - 32
     - ``clk``
     - west
     - IPv4 destination address
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - report present
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - ``{epoch[10:0], change[20:0], key[31:0]}``
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - sink takes the report, acts in its own cycle
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring byte present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring byte present, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - ring byte, to the next node
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - south
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     - south
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - test controls
   * - ``scan_in``
     - in
     - 16
     - per chain
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - per chain
     - south
     - scan chain outputs, tied low in the RTL

The block has one parameter, ``ROWS``, the number of sketch rows. It is 6,
and you can set it from 4 to 8 with the throughput unchanged.


Slots and operations
====================

The core works in slots of two cycles. In each slot every row SRAM does one
read, in phase A, and one write, in phase B, which gives one
read-modify-write per row and slot on a single-port macro. The slot aligner
in ``header_input`` delays a header that arrives in phase B by one cycle, so
every operation starts a slot. Because the source leaves at least one idle
cycle between two headers, one register is enough for the aligner and no
slot ever receives two headers.

A source that breaks that rule can lose headers without any sign at the
ports, so ``header_input`` watches it. It keeps the arrival of the
previous cycle in one register and raises a one-cycle pulse on two arrivals
in a row, in every engine state. ``epoch_control`` holds the pulse in the
sticky flag ``HEADER_SPACING``, bit 12 of ``STATUS``, which ``CLEAR_FLAGS``
and a core reset clear like the other core flags. The flag reaches the ring
side in the status snapshot and mirror. An arrival is already gated by the
delayed reset that drops headers sampled in reset, so a header at the first
edge out of reset never pairs with one taken before it. The flag stands
first in the status snapshot, so that the other fields keep their bit
positions.

A slot that carries no header is idle, and ``epoch_control`` fills it with
one maintenance operation. A header never waits for maintenance, and
maintenance only takes idle slots. Among maintenance operations the priority
is clear, then scan, then query. All operations travel down the same
pipeline in slot order, so every row sees them in the same order.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Operation
     - Source
     - Row action
   * - update
     - header
     - roll the key's bucket to the open epoch, add one to the open count
       with saturation, write the word back
   * - scan
     - scan word counter
     - roll all four buckets of one word, write it back, pass the rolled
       buckets to the scan unit
   * - query
     - candidate key
     - roll the key's bucket, write the word back, pass the rolled bucket
       to the point query
   * - clear
     - init sweep
     - write four zero buckets tagged with the open epoch

Line rate for 84-byte frames is 400 Gb/s over 104-byte wire slots (frame,
preamble and gap), which is 480.77 million headers a second. At one header
every two cycles the engine offers 600 million slots a second at 1.2 GHz, so
at line rate about one slot in five is idle. At 1.0 GHz it offers 500
million, and about one slot in 26 is idle. The pipe guarantees at least one
idle slot in 32, and the epoch budget below uses that figure. The engine
still accepts a header in every slot for any length of time without losing
one, and maintenance then waits. The throughput goal is set per cycle (see
Sign-off), so the faster grade only adds idle slots.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Module
     - Function
     - Cells (estimate)
   * - ``header_input``
     - port flops, slot aligner, operation select, header counters
     - 600
   * - ``key_mix``
     - two keyed rounds ``x ^= K; x *= A (mod 2^32); x ^= x >> 16``, four
       stages
     - 2,800
   * - ``row_hash``
     - per row, five sub-keys, each to two bits by parity under two 32-bit
       masks, address register
     - 6 x 200
   * - ``row_update``
     - per row, the read-modify-write pipeline with forwarding
     - 6 x 2,600
   * - ``bucket_scan``
     - change of each rolled bucket, threshold copies, heavy flags, list
       writer
     - 3,500
   * - ``reverse_hash``
     - list load, depth-first enumeration in 16 lanes, candidate output
     - 15,000
   * - ``key_unmix``
     - inverse of the mix, four stages, candidate FIFO
     - 2,800
   * - ``point_query``
     - minimum over rows of each closed count, change, threshold copy,
       confirm
     - 700
   * - ``report_queue``
     - SRAM FIFO with a two-entry output buffer, drop counter
     - 600
   * - ``epoch_control``
     - epoch timer and number, slot scheduler, init sweep, status counters
     - 1,500
   * - ``ring_node``
     - frame decode, staging registers, status mirror (on ``ring_clk``)
     - 2,500
   * - ``config_sync``
     - commit and status handshakes between the domains
     - 1,200
   * - wrappers
     - ``sram_256x256``, ``sram_256x64``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     -
   * - total
     -
     - 48,000

Each added row costs about 2,800 cells and one macro. The row count is
checked at the first synthesis.

The planned size follows the release. Synthesis at ``ROWS`` 6 gives about
48,800 cells, and scan, the clock trees, repair and the spare cells bring the
placed count past the requirement's 50,000 or so. The 1.2 GHz layout of
release 2.1 (run 32) is counted below against release 2.0 (run 23), release
1.0, whose layout release 1.1 keeps, and the head's layout at 1.0 GHz (run
19), by the names that the layout stages give the cells they add:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Placed cells, without taps, end caps and fill
     - Release 2.1
     - Release 2.0
     - Release 1.0
     - Head at 1.0 GHz
   * - synthesized cells, after the scan swap and the repairs' resizing
     - 49,343
     - 49,479
     - 49,146
     - 49,058
   * - buffers of setup repair
     - 1,955
     - 7,836
     - (in the next row)
     - 7,854
   * - repair buffers for slew and load
     - 2,927
     - 4,687
     - 5,447
     - 4,682
   * - hold cells
     - 2,218
     - 2,630
     - 2,195
     - 3,348
   * - planned trees of ``scan_en``, ``test_mode`` and the core reset net
     - 695
     - 0
     - 0
     - 0
   * - clock tree buffers
     - 805
     - 594
     - 882
     - 898
   * - logic rebuilt by setup repair
     - 503
     - 196
     - 1,037
     - 506
   * - spare cells
     - 612
     - 612
     - 612
     - 612
   * - input port buffers
     - 45
     - 45
     - 45
     - 45
   * - total
     - 59,103
     - 66,079
     - 59,364
     - 67,003

Taps and end caps add 8,218 cells, and the eight macros are not counted.
Release 1.0's layout counts its setup buffers among its repair buffers, so
the fair comparison takes every repair and rebuilt cell: 6,484 in release
1.0 at 1.0 GHz, 12,719 in release 2.0 at 833 ps and 5,385 in release 2.1
at 833 ps, with 695 cells of planned trees beside them. Release 2.0's growth
came from the clock tree stage's setup repair, which buffered nets for slack
and area on paths that met, and from freeing ``test_mode`` in the
functional constraints, which timed ``rst_n`` through the bypass to every
register within one core period. Release 2.1 repairs setup under the
functional case analysis without buffering, and its layout is placed at a
target density of 0.65, which shortens the long data nets on which most slew
repair sat (runs 29 and 31). A count near 50,000 would take routed
utilization of the frozen core under 50% (at least 9,217 um2 of cells must
remain besides the macros and taps), so the count stays above it.

The front end is ``header_input`` (two stages), ``key_mix`` (four), a
broadcast register to the rows, then ``row_hash`` with its address register.
The original key travels beside each operation so that the point query can
report it. Every stage is a plain one-cycle register stage with a valid bit,
and no path in the design is multicycle.

``key_mix`` runs two rounds r = 0, 1 of ``x ^= K_r``, ``x = x * A_r mod
2^32`` and ``x ^= x >> 16``, with ``A_0 = 0x9E3779B1`` and ``A_1 =
0x85EBCA6B`` fixed and the keys ``K_0`` and ``K_1`` from the registers
``MIX_KEY0`` and ``MIX_KEY1``. ``key_unmix`` runs r = 1 and then r = 0 of
``x ^= x >> 16``, ``x = x * invA_r`` and ``x ^= K_r``, with ``invA_0 =
0x0E8B2F51`` and ``invA_1 = 0xA5CB9243``. The shift-xor undoes itself
because the shift is half the word.

``row_hash`` cuts the mixed key m into the sub-keys ``m[31:25]``,
``m[24:18]``, ``m[17:12]``, ``m[11:6]`` and ``m[5:0]`` (j = 0 to 4). Bit b of
hash j in row r is the XOR of ``m[field_j] & HASH_MASK(r, b)[field_j]``. The
bucket index is ``{h0, h1, h2, h3, h4}``, with h0 in bits 9:8 and h4 in bits
1:0. Its bits 9:2 are the word address and bits 1:0 the lane.

The row update pipeline, with the slot's read in cycle t:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - R0
     - t
     - word address to the SRAM, read (phase A)
   * - R1
     - t+1
     - SRAM data into a 256-bit register, forward hit decided from the
       previous slot's address
   * - R2
     - t+2
     - forward select, bucket select, tag rollover, 20-bit saturating
       increment, merge into the word
   * - R3
     - t+3
     - write of the merged word (phase B of the next slot)

Read to write-back is three cycles, within the four that the customer's
requirements, section Known risks, allow. When a row reads, only the
operation of the previous slot can still be in flight, so one forwarding
source, the R2 result register, is enough. The operation two slots back has
already written its word. The R2 loop (result register, forward select,
rollover, increment, result register) must close in one cycle at the slow
corner. Its budget is derived in Timing budgets.

During a scan the rows return a word 9 cycles after it takes its slot, and
``bucket_scan`` takes it through the stages below, with the return in
cycle u:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Stage
     - Cycle
     - Work
   * - change
     - u+1
     - ``last - prior`` of every bucket of the word, 21 bits signed
   * - flags
     - u+2
     - magnitude of each change against the threshold copy of its row's
       group, one heavy flag a bucket, registered with the word and its valid
   * - record
     - u+3
     - the flags reduced to one valid, so that only a word with a heavy
       bucket is kept
   * - queue
     - u+4
     - a queue of 16 words, from which the list writer takes the lowest
       heavy bucket of the head word in each cycle

The scan is held while the queue holds two words or more (``HOLD_LEVEL``),
and the hold register reads the fill of the cycle before, so the last offer
before a hold saw a fill of one word or less. A word enters the queue 13
cycles after it takes its slot, ``epoch_control`` makes an offer only once
the previous one has its slot, and slots are two cycles apart. After that
fill at most eight words therefore arrive: the last offer and the seven
before it. The queue therefore never holds more than nine words, seven short of its
depth of 16. The scan's ``busy`` output covers every stage and the list
writer, so a scan is complete only when its last list entry has been
written.


Memories and the bucket format
==============================

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Instance
     - Macro
     - Words x bits
     - Contents
   * - ``u_row[r].u_ram``
     - ``fakeram7_256x256``
     - 256 x 256
     - four buckets a word, bucket index bits 9:2 select the word
   * - ``u_list_ram``
     - ``fakeram_256x64``
     - 256 x 64
     - heavy buckets, address ``{row[2:0], entry[4:0]}``
   * - ``u_report_ram``
     - ``fakeram_256x64``
     - 256 x 64
     - report FIFO

Every macro stands behind a wrapper with the ports ``clk``, ``enable``,
``write``, ``address``, ``write_data`` and ``read_data``. Read data is valid
in the cycle after the read and must be registered or used in that cycle,
because the kit's model drives X on its output after any cycle with the
macro disabled.

A bucket is 64 bits, ``{tag[3:0], open[19:0], last[19:0], prior[19:0]}``,
with the tag in bits 63:60 and prior in bits 19:0. Lane L of a word sits in
bits ``64L+63`` to ``64L``. The tag holds the low four bits of the epoch
number of the open count. Every operation first rolls the bucket by the
distance ``d = (epoch[3:0] - tag) mod 16``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - d
     - Rolled bucket
   * - 0
     - unchanged
   * - 1
     - prior takes last, last takes open, open is cleared
   * - 2
     - prior takes open, last and open are cleared
   * - 3 or more
     - all three counts are cleared

The rolled bucket takes the tag ``epoch[3:0]``. An update then sets open to
``min(open + 1, 2^20 - 1)``, so counts saturate at 1,048,575.

At 400 Gb/s an epoch of 2 ms holds at most 961,538 headers, so no bucket
saturates in service. A source that sends a header in every slot saturates
the buckets of its key after 1,048,575 headers, which take 1.75 ms at
1.2 GHz and 2.1 ms at 1.0 GHz. The scan and the point query then work on the
clipped counts. A change between a saturated and an unsaturated epoch is
reported with an understated magnitude (``2^20 - 1`` minus the other count),
and only when that still reaches the threshold. Two saturated epochs give a
change of 0, so the key is not reported at any threshold above 0.

The rollover is lazy. A bucket that no header touches is rolled by the scan
that follows every close, and the next close waits for that scan (see Epoch
close and decode). Every word is therefore rolled once between two closes,
no tag is ever more than one epoch behind the epoch number, and the 4-bit
tag cannot alias.

After a core reset, a clear command or a commit while the engine is
disabled, the init sweep writes every word of every row with zero buckets
tagged with the open epoch. It takes every slot for 256 slots, 512 cycles,
and headers that arrive meanwhile are dropped and counted.


Epoch close and decode
======================

The epoch timer counts cycles while the engine is enabled. When it reaches
the epoch length, the open epoch closes, provided that the scan of the
previous close is complete (every word rolled and every heavy bucket written
to the list). Otherwise the close is held until that scan ends. Headers are
applied throughout, so a held epoch is stretched by the wait, and no sweep
is ever started by the age of a word. The timer restarts at every close and
at the end of every init sweep. The exact timing of closes, held closes and
abandoned decodes is given in the Sketch engine interface, sections Epoch
timing and Reported keys.

At a close the epoch number (11 bits) advances, the scan cursor restarts at
word 0, pending threshold and epoch length values take effect, the scan of
the close starts, and a decode that is still running is abandoned. An init
sweep keeps the epoch number, drops any scan or decode, and cancels a held
close, because the epoch that it would end has been cut short by the sweep.

The threshold register of ``epoch_control`` drives no compare itself. The
bucket scan holds a copy for each group of rows that stand at one height
beside one channel of the floorplan (rows 0 and 3, 1 and 4, 2 and 5 at six
rows, and 0 and 2, 1 and 3, 4 and 6, 5 and 7 at eight), so that each copy
sits among its compares, and the point query holds one more. A copy holds the threshold, its decrement and its zero
flag, which the test of a fall uses. ``epoch_control`` sets the register
``copy_load`` in the cycle after it loads the threshold, at a close or at
the end of an init sweep, and reset holds it set, so that the copies take
the reset value as well. Each copy is clocked through its own clock gate,
enabled by ``copy_load``, so it loads one cycle after the threshold and
takes no clock power in between. One cycle late is early enough. The first
word of a scan reaches the compares 13 cycles after the close, and no query
is in flight when the threshold changes, because a close waits until the
point query has no query pending and an init sweep takes 512 cycles, many
times the length of a query. No timing exception is set on the threshold or
its copies.

The change of a bucket means something only when last and prior count
epochs of equal length. A stretched epoch, an epoch cut short by a sweep, or
a new epoch length would otherwise turn steady traffic into false heavy
changes (a 5 ms stretched epoch against a 0.5 ms one, or 2.0 ms against
0.5 ms after a change of length). A close therefore decodes only after two
full epochs of the same length, by the rule of the Sketch engine interface,
section Full epochs. At any other close the scan rolls every word but lists
nothing, and no decode follows. The first close after an init sweep is
always such a close.

The decode of epoch e then runs as follows:

1. The scan rolls each of the 256 words of every row in idle slots. For each
   rolled bucket, ``bucket_scan`` compares the magnitude of ``last - prior``
   with the threshold, so that rises and falls are both heavy, and lists the
   heavy ones. A list entry holds the bucket index alone, in bits 9:0,
   because nothing reads the change back from the list. The list writer
   holds the scan while it drains. A row keeps its first heavy buckets in
   scan order up to the list depth, and the rest are dropped and counted.
2. ``reverse_hash`` loads each row's list into registers (bucket indices and
   a valid vector a row). A row with an empty list ends the decode with no
   candidates, and a decode with no candidates ends once the lists are
   loaded.
3. It enumerates the mixed key depth first, one sub-key a level, from
   ``m[31:25]`` down. At each level, 16 lanes test 16 values of the
   sub-key in one cycle, so a 7-bit sub-key has 8 groups and a 6-bit one 4.
   A value survives when every row still has a listed bucket that agrees
   with the whole prefix in its hash bits. A descend step takes the lowest
   survivor, narrows each row's set of agreeing entries, and goes one level
   down. A survivor at the last level is a complete candidate and is
   emitted. When a level's groups are used up, the search returns to the
   level above.
4. Each candidate is unmixed and queued for a query. A query travels
   through the mix and hash like a header, in an idle slot.
   ``point_query`` takes the minimum over the rows of last and of prior and
   reports the key with ``change = min(last) - min(prior)`` when the
   magnitude of the change reaches the threshold. One stage reduces the rows
   to two candidates for each minimum, and the next takes the two minimums
   and subtracts them.
5. The decode must end before the next close, which otherwise abandons it.
   A query that is still in the row pipeline at that close must not report
   counts rolled to the new epoch.

The list depth and the threshold that a decode uses are given in the Sketch
engine interface, section Reported keys. The list count of a row saturates
at the list depth. The enumeration takes one step a cycle, and the model's cycle count must match the RTL step for
step:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Cycles
   * - load
     - one for each listed entry
   * - test
     - one for each group of a visited prefix, also when no value survives
   * - descend
     - one for each survivor at levels 0 to 3
   * - emit
     - one for each survivor at level 4, stalled while the unmix queue is
       full
   * - return
     - one for each descend step, the return from level 4 included
   * - end
     - none, the decode ends when level 0 is exhausted

A candidate is exactly a mixed key whose bucket is listed in every row, so
the enumeration finds every such key, and candidates come out in increasing
order of the mixed key. Every candidate, true or false, costs one query
slot.


Decode budget
=============

The decode of a closed epoch must end before the next close. It is sized at
the shortest epoch in service, 0.5 ms, which is 500,000 cycles at 1.0 GHz and
600,000 at 1.2 GHz. The smaller figure is used, with one idle slot in 32,
which gives 7,812 idle slots an epoch. The engine is given half of
that epoch, 250,000 cycles, for the scan, the list load, the enumeration and
the point queries of a full list, at every allowed row count. The lane count
is set by that figure. Because the scan and a decode within budget take less
than one epoch at the guaranteed idle rate, a close is never held there.

The figures below come from the reference model's budget run, ``python3
model/decode_budget.py``, on 2026-12-25. The run exits with a non-zero
status when a checked configuration misses the budget, so you can use it as
a check after you change the model.

Each configuration is run with seeds 1 to 10. A full list is made as
follows. Keys are drawn from ``random.Random(seed).getrandbits(32)``,
skipping repeats, until every row holds at least as many distinct buckets of
the drawn keys as the list has entries. After a warm-up close, every key
gets 1,000 packets in one epoch and none in the epoch before, at a threshold
of 1,000. The model's scan then lists the heavy buckets in index order, so a
row with more distinct buckets keeps its lowest ones and drops the rest, as
the hardware does. From 33 to 35 keys were needed for 32 entries a row, and
16 or 17 keys for 16 entries. A candidate is true when it is one of the
drawn keys.

The cycles are counted as follows:

- The load and the search are counted by the step costs of section Epoch
  close and decode. The read latency of the list SRAM is not counted.
- Each candidate costs one idle slot in 32 (64 cycles) for its point query.
- The scan takes 256 idle slots (16,384 cycles).

The total is the sum of these figures. It is an upper bound, because the
enumeration runs beside the queries and stalls only when the unmix queue is
full. The fixed latencies of the unmix, mix and query pipelines, a few tens
of cycles, are left out.

Results at 16 lanes
-------------------

Ranges are over the ten seeds. The worst total and its margin are those of
the slowest seed.

====  =======  =====  ===========  ===============  ===============  ===========  ========  ============
Rows  Entries  True   False        Search cycles    Query cycles     Worst total  Margin    Result
====  =======  =====  ===========  ===============  ===============  ===========  ========  ============
4     32       27-32  4,645-7,196  317,280-413,632  299,008-462,336  892,480      -642,480  misses
5     32       25-31  171-230      117,198-156,655  12,608-16,640    189,135      60,865    meets
6     32       23-30  12-31        64,166-88,169    2,560-3,904      108,649      141,351   meets
7     32       21-30  0-5          38,622-60,475    1,472-2,112      79,195       170,805   meets
8     32       19-30  0            27,568-46,234    1,216-1,920      64,794       185,206   meets
4     16       14-16  416-617      42,520-62,504    27,648-40,448    118,376      131,624   meets
====  =======  =====  ===========  ===============  ===============  ===========  ========  ============

Every configuration that the specification accepts meets the budget: 5 to 8
rows with 32 list entries a row, and 4 rows with 16. Four rows with 32
entries miss it by a wide margin, because the false candidates alone take
300,000 cycles of queries. The lists alone predict this, since 2^32 x
(32/1024)^4 = 4,096 mixed keys have a listed bucket in each of four rows.
Note that the point query confirms every false candidate, since each of
them lies in a heavy bucket of every row. In the run, every candidate was
reported, so a full list at 5 rows gives about 200 false reports in one
epoch.

Some true keys are not found because the scan dropped one of their buckets
from a full row. This grows with the row count (from 3 to 19 dropped entries
at 8 rows).

The epoch length register accepts 32,768 cycles and up, so that a scan
always completes within one epoch, and tests use short epochs in that
range.

Lane count
----------

The lane count sets how many values of a sub-key are tested in one cycle. It
changes only the test steps, so the candidates are the same at every lane
count.

====  =====  ===============  ===========  ========  ======
Rows  Lanes  Search cycles    Worst total  Margin    Result
====  =====  ===============  ===========  ========  ======
6     8      107,090-147,081  167,561      82,439    meets
6     16     64,166-88,169    108,649      141,351   meets
6     32     42,704-58,713    79,193       170,807   meets
5     8      195,330-261,099  293,579      -43,579   misses
====  =====  ===============  ===========  ========  ======

The reverse hash uses 16 lanes. Eight lanes would miss the budget at 5 rows.
Thirty-two lanes would save about a third of the search at 6 rows, which the
budget does not need, at twice the lane logic.


Configuration ring and crossings
================================

The block is configured over a daisy-chained ring of 8-bit bytes with a
valid bit on ``ring_clk``. A frame is seven consecutive valid bytes: a head
byte with the op code, a done bit and a 5-bit hop count, a register address,
four data bytes and a status byte. Each node delays the stream by two
``ring_clk`` cycles, one for each port register. A node decrements the hop
count of every frame that is not done and owns the frame that arrives with a
hop count of zero. The owner sets done, writes the register or replaces the
data bytes with its value, and reports errors and refusals in the status
byte. Framing is by gaps, not by byte count. The byte layout, op codes,
framing rules and register map are in the Sketch engine interface, sections
Configuration ring and Registers.

The ring node holds staging registers of the configuration and a status
mirror, and serves every read from them, so a read never waits for the core.
A read copies the addressed register into a holding register when the
address byte arrives and sends the data bytes from that copy, so a counter
that moves during the read is never torn.

The configuration takes effect through a commit. Writing ``COMMIT`` sets a
request flop in the ring domain, which starts a four-phase handshake. The
core sees the request through a 3-flop synchronizer, copies every staging
register into its shadow registers in the single cycle in which the
synchronized request rises, and raises an acknowledge. The ring sees the
acknowledge through a 2-flop synchronizer and drops the request, and the
commit is complete when the acknowledge has fallen again. Staging writes
are refused while a commit is pending, so the staging data is stable for
the whole copy.

The ring side completes a commit only on the core's acknowledge, never on
its own. The ring-side copy of the core reset lags the core by up to three
``ring_clk`` cycles, so a commit can be accepted while the core is already
in reset and cannot answer it. When that copy rises before the acknowledge
has been seen, the ring side aborts the commit and flags it, rather than
report a commit that the core never applied. Completion, abort and the
refusal of commits during a core reset are specified in the Sketch engine
interface, section Commits. The status crosses the other way in the same fashion: the
core captures a snapshot of all its status registers in one cycle into a
holding register, hands it over by its own four-phase handshake, and the
ring side copies it into the mirror. The core repeats this continuously.

Mix keys and hash masks are taken only from a commit while the engine is
disabled, because a change in mid-epoch would move every key to new buckets
against lists and counts built with the old ones. Such a commit starts the
init sweep. When threshold and epoch length take effect is given in the
Sketch engine interface, section Commits.
Disabling the engine abandons a scan or decode in progress, as a sweep
does. Enabling a disabled engine always goes through the init sweep.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Crossing
     - Scheme
     - Notes
   * - ``rst_n``, ``ring_rst_n``
     - reset
     - into the reset synchronizers
   * - commit request, commit acknowledge, status request, status
       acknowledge
     - synchronizer
     - 3 flops into ``clk``, 2 flops into ``ring_clk``
   * - ``core_reset`` into ``ring_clk``, ``ring_reset`` into ``clk``
     - synchronizer
     - 2 and 3 flops
   * - staging registers into the shadow, snapshot into the mirror
     - qualified
     - held stable while the request that loads them is high
   * - ``test_mode``
     - static
     - constant in each mode

Synchronizer resolution
-----------------------

The resolution time of a synchronizer is the time that a metastable stage
has to settle before the next stage samples it, summed over the stages after
the first. Each term is the setup slack at SS of the path from one stage to
the next. The 1.0 ns figures add the 167 ps of the longer period to each
stage on the same paths.

.. list-table::
   :header-rows: 1
   :widths: 40 26 17 17

   * - Synchronizer
     - Stage slack at SS, ps
     - Resolution at 833 ps
     - Resolution at 1.0 ns
   * - ``u_core_reset``, 3 flops into ``clk``
     - 678.8, 675.1 (run 21)
     - 1.35 ns
     - 1.69 ns
   * - ``u_config_sync.u_ring_held_core``, 3 flops into ``clk``
     - 672.3, 683.2 (run 21)
     - 1.36 ns
     - 1.69 ns
   * - ``u_config_sync.u_commit_request``, 3 flops into ``clk``
     - about 684 each (computed)
     - 1.37 ns
     - 1.70 ns
   * - ``u_config_sync.u_status_acknowledge`` and ``u_ring_reset_core``,
       3 flops into ``clk``
     - 671 to 677 each (computed)
     - 1.34 to 1.35 ns
     - 1.68 to 1.69 ns
   * - ``u_ring_reset`` and ``u_config_sync.u_core_held_ring``, 2 flops
       into ``ring_clk``
     - 9,856.7 and 9,851.4 (run 21)
     - 9.86 and 9.85 ns
     - the same

The synchronizers that have a reset of their own pass each stage through a
NOR2 or NAND2 that applies it. The worst path into those stages is the reset
(at least 410 ps of slack on ``clk`` and 9,266 ps on ``ring_clk`` in run 21),
so the stage paths are not reported and were computed from the kit's SS
Liberty instead. For ``u_commit_request``, whose gates are
``NOR2x1_ASAP7_75t_L``, a stage has 833 ps less 30 ps of uncertainty,
1.113 x (69 ps clock to output of ``SDFHx1_ASAP7_75t_L`` + 16 ps of gate)
and 24 ps of setup, at a 32 ps clock slew and about 2 fF on the stage
output. Wire and skew are left out. The RVT gates of the other two give 21
to 27 ps of gate delay. The 2-flop synchronizers into ``ring_clk`` with a
reset (commit acknowledge, status request and ``u_core_reset_ring``) come to
about 9.85 ns in the same way.

No MTBF is computed, because the kit gives no metastability time constant
for its flops.


Test
====

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains do not mix clock domains. The ring domain takes
as many chains as keeps its chains no longer than the core's, and the rest
are on ``clk``, balanced: 14 chains of 865 or 866 flops on ``clk`` and 2
of 470 on ``ring_clk``. The split is fixed from the flop counts of the
first scan netlist. The chains are stitched after the clock tree is built
and before hold repair. The flops of each domain are grouped by the leaf net
on their clock pin, leaves follow each other by position, and the flops of
a leaf are taken by nearest neighbour, so that most links join two flops of
one leaf and need no hold cell. No chain ends on a synchronizer's first
stage, and the spare flops are on no chain. Scan ports stand in the RTL with the outputs tied low
until the flow replaces the flops and stitches the chains. In ``shift``
mode both clocks run at 10 ns and ``test_mode`` is 1, so scan controls both
resets directly.

Clock gates use the kit's integrated clock gate behind ``clock_gate``, with
``scan_en`` as its test enable. They gate the 256-bit data registers of the
row pipelines, the data stages of the mix and unmix, the list registers and
lane data of the reverse hash, the threshold copies and the configuration
shadow. Every gate's enable includes its domain's reset, so that a
synchronous reset acts behind a closed gate. The gates of the threshold
copies take the reset through ``copy_load``, which reset holds set. The
copies, ``copy_load`` and the flag stage of the bucket scan are ordinary
scan flops on the 16 chains. Valid bits, state machines and counters stay
ungated.


Floorplan
=========

The outline is a tall rectangle, width to height 1:1.5, sized for 52%
utilization of the routed design. Until RTL freeze the floorplan sized the
core from the synthesized cell area (about 8,000 um2 of cells and 18,200 um2
of macros, for a core of 182.3 x 273.5 um). Scan, clock trees, hold buffers
and repair took that outline to 57.6%, so the outline is now fixed from the
routed area of the frozen RTL.

RTL freeze
----------

The RTL is frozen at commit ``d8e708e`` (the last change to rtl/). From there
on a change to the RTL needs a reason from a report, a review or a failing
test, named in its commit message. The routed layout of that RTL (the full
sign-off run recorded in runs/, flow scripts of commit ``333f6ec``) gives the
area that fixes the outline:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - placed cells, without taps and fill
     - 73,981
   * - of which hold buffers
     - 8,176
   * - cell area, scan, clock trees, hold buffers and repair included
     - 10,348 um2
   * - taps and end caps
     - 217 um2
   * - macros
     - 18,162 um2
   * - total at 52%, (10,348 + 217 + 18,162) / 0.52
     - 55,246 um2
   * - core, width by height at 1:1.5
     - 191.9 x 287.9 um
   * - die, with the 1.08 um margin on each side
     - 194.1 x 290.0 um (56,290 um2)

The layout that gave these figures was built on the first outline and ended
at 57.6% utilization. The floorplan takes the frozen core as its one input.
The core is rounded to the nearest whole number of sites and rows, which gives
191.916 x 287.82 um of core and a die of 194.076 x 289.98 um (56,278 um2,
height over width 1.494). The macro columns, the strips, the keep-out, the
pin ranges and the power grid are derived from the die and core that the
floorplan reports, so no coordinate in the flow belongs to one outline. The
floorplan check reads the core, die and margin from the table above and fails
when a floorplan, placed or routed layout has another outline. It fails as
well when it cannot read the table.

Macros, pins and grid
---------------------

The six row SRAMs stand in two columns of three, pins facing a central
channel. The macros have their pins on one long edge, so the west column is
mirrored (``MY``) and the east column is unrotated (``R0``). A column of
three is 252 um tall, which leaves about 20 um of rows below it and 15 um
above it in the 288 um core. Across the width, the two columns take 66.5 um.
The channel takes about 31 um, for the six ``row_update`` units (about
2,600 um2 of cells) at low density, so that the M2 to M5 tracks stay free for
the 256-bit read and write buses. The east strip takes about 70 um, for the
decode side (about 3,700 um2 of cells), the two small macros and the
keep-out. The west strip takes the remaining 25 um for the front end, the
epoch control and the ring node. The floorplan script computes this split
from the macro sizes and the core. It takes ``ROWS``: 4 and 5 rows use
columns of 2 + 2 and 3 + 2, and 7 and 8 rows add a third column of one or two
macros facing a second channel beside the east strip, because a column of
four is 336 um tall, more than the core. The frozen outline is sized for six
rows, so another row count needs an outline of its own.

The two 256x64 macros stand in the east strip, 16.2 um in from the core's
east edge, with their pins facing west toward the decode logic, which fills
the strip between them and the east row column. The list SRAM is the upper
one, below the keep-out, and the report SRAM the lower one, near the report
pins.

The 24 x 24 um keep-out at the north-east corner holds the pipe's thermal
and aging monitor. It has no rows, cells, pins or M1 to M5 shapes of any
kind, power included, and the report pins stay below it.

Headers enter on the west edge (33 pins), reports leave on the east edge
(66 pins, below the keep-out), and the clocks, resets, ring, scan and test
pins are on the south edge (56 pins). East and west pins are on M4. South
pins are on M5, the clocks included. ``clk`` sits at the middle of the south
edge. The clock tree stage moves the root buffer of each tree beside its
pin, so the port net is a short stub and the trunk starts on M6 and M7 at the
root buffer.

Signals route on M1 to M7, and M8 and M9 carry power. M5 and M7 run north to
south and M4 and M6 east to west. Every east to west crossing of a macro
column, the mixed key to the channel included, is therefore on M6, which it
shares with the clock trunks. The 256-bit buses stay in the channel on M2 to
M5.

The power grid has M1 and M2 rails, M5 straps that also pick up the macros'
M4 power stripes, stacked vias from M5 to M8 so that M6 and M7 stay free for
signals and clock trunks, and an M8 and M9 mesh whose M9 straps are the
block's supply pins. Rails and M5 straps stop at the keep-out. The static
drop limit is 2% of the supply on each rail (14 mV at the typical 0.7 V),
all of it the block's own, with 6 mW for each 256x256 macro and 2 mW for
each 256x64 macro (40 mW, about 57 mA, for the macros). Sign-off judges the
drop at these figures. In the workload run at 833 ps the SRAMs drew 67.2 mW
(their views' own 27.2 mW and the 40 mW above), 1.68 times the figures above
(run 32). Static drop is linear in the currents, so at that power it is at
most 1.68 times sign-off's figure, about 1.2% on VDD against sign-off's 0.70%.
This is an estimate, and the SRAM figures rest on typical-only views.

The ``clk`` tree has its root at the south edge. Its trunk, every net from
the root to the leaf drivers, is routed on M6 and M7 only, and only the leaf
nets use lower metal. The SRAM clock pins hang on the register tree, tapped
about 40 ps ahead of the register leaves. Their 1,744 inputs (266 on each
row macro, 74 on each small one) need 50 ps of hold at every corner and
would otherwise take three to five hold buffers each, 5,200 to 8,700 cells.
If you move the tap, recheck the hold buffer count in the first full pass.
The early tap costs the paths into the SRAMs 40 ps of setup, which they
have, and gives it to the read data paths. ``ring_clk`` has its own small
tree by the ring node, built the same way. Clock slew is held to 60 ps at
every pin of both trees at every corner.

Utilization
-----------

Utilization is the area of the standard cells and the macros over the core
area. The cells include taps, end caps and spare cells, and fill is left out.
The core area is the bounding box of the rows. You can measure it on any
DEF of the flow with ``scripts/utilization.py``, which prints each part, and
the placement stage and the layout checks print it.

The figure is measured, not forced. The frozen outline puts the routed design
of RTL freeze at 52%, and the floorplan check holds a routed layout within
two points of the figure in the RTL freeze table (50 to 54%). A routed layout
outside that band has gained or lost about 1,100 um2 of cells since the
freeze, and the outline is not moved to meet the band. At the floorplan and
at placement the clock trees, hold buffers and most of the repair are not in
yet, so the figure there is reported and not judged.

Spare cells
-----------

Spare cells allow a fix in the metal layers alone. They are placed after
global placement and before legalization, in clusters on a grid over the
core with one point for every 500 um2 of core (9 by 13 points, 21.3 um apart
across and 22.1 um up the frozen core). A point gets a cluster when a row
within a quarter of the pitch holds the whole cluster. Because the rows stop
at the macro halos and the keep-out, no cluster stands there, and a point
that falls on them is dropped rather than moved. At this pitch every point of
the rows lies within about 23 um of a cluster, for 0.1% of the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - In each cluster
     - On the frozen outline (68 clusters)
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 136
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 136
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 136
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 68
   * - ``SDFHx1_ASAP7_75t_L``, the scan flop of the flow
     - 1
     - 68
   * - ``TIELOx1_ASAP7_75t_L``, the tie of the cluster
     - 1
     - 68
   * - total
     - 9 cells, 0.92 um2
     - 612 cells, 62.5 um2

Every input of a cluster is on its own tie-low cell, the flop's clock, data,
scan input and scan enable included, so the flop sits on no clock tree and
holds 0. Tie cells are used rather than the supply nets so that the spare
inputs are ordinary signal nets for the router, LVS and the equivalence
check. The gates, the tie cells and their nets are dont_touch, so that repair
neither sizes nor removes them. The flops are not, because a dont_touch flop
stops the clock tree builder.

Spare instances are named ``spare_c<column>_r<row>_<kind>_<index>`` (for
example ``spare_c3_r07_nand2_1``), with the tie cell
``spare_c<column>_r<row>_tie_low`` and its net ``spare_c<column>_r<row>_low``.
Every script that walks the flops must skip instances whose names begin with
``spare_``. The chain stitcher leaves the spare flops off the scan chains, and
the floorplan check counts the chains without them. The spares count among
the placed cells and in the utilization.


Grade
=====

A script applies the grade of the customer's requirements, section Grade, on
top of the kit's views, and tightens only.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Late
     - Early
   * - cells, setup (5% OCV times 6% aging)
     - 1.113
     - 0.95
   * - nets
     - 1.05
     - 0.95
   * - clock-network cells (OCV plus 4% for hold), every corner
     - 1.113
     - 0.91
   * - SRAM macros (10% OCV times 6% aging, typical views only)
     - 1.166
     - 0.90

The aging derate stacks on the OCV derate by product, because aging
slows a cell that variation has already made slow: 1.05 x 1.06 = 1.113 on
cells and 1.10 x 1.06 = 1.166 on the SRAMs. Release 1.0 was signed off with
their sums (1.11 and 1.16), which give away 0.3% of every late delay. Its
layout, rebuilt as the base of release 1.1, keeps the grade it was built
with, and every sign-off from release 1.1 on uses the products. The late
clock-cell derate of 1.113 already covers the 1.09 that hold asks for, since
one set of derates serves every corner.

Transitions are limited to 60 ps on clock paths and 120 ps on data.
Clock trunks run on M6 and M7 only. SLVT is at most 28% of instances,
for the leakage budget of a fanless enclosure. LVT is the first flavour
(flops and clock buffers), and RVT is allowed. SLVT goes wherever setup
repair puts it, and the layout checks hold its share to the 28%.

Setup is checked at SS, 0.63 V and 100 C, hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty. The SRAM figures rest on typical-only
models and are estimates.


Timing budgets
==============

The budgets below are worked at the head's core period of 833 ps. Release
1.1 keeps those of 1.0 ns. Port budgets count from the mean clock arrival at
the registers, and the port registers sit within the sign-off skew limit of
it, so no budget takes credit for insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Ports
     - Clock
     - Budget
     - Left inside the block at 833 ps
   * - ``hdr_valid``, ``hdr_key``
     - ``clk``
     - input 450 ps
     - about 330 ps for buffering to the port flops
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     - output 400 ps
     - 403 ps for clock to output and buffering
   * - ``rpt_ready``
     - ``clk``
     - input 400 ps
     - about 326 ps of logic, derived below
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns each way
     - about 5 ns
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 40% of the chain clock's period each way (4 ns in ``shift``, 333 ps
       in ``func``)
     - 60% of the period

The ``rpt_ready`` path runs from the pin through the transfer condition and
a buffer tree to the load enables of the 65 output registers, the buffer
entry and the pop of the queue. The pop also reaches the enable of the
report SRAM (``ce_in`` of ``u_report_ram``), which takes the SRAM's setup
in place of the flop's and is clocked by the early SRAM tap:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item, ps
     - Report registers
     - Report SRAM ``ce_in``
   * - clock period
     - 833
     - 833
   * - input delay
     - -400
     - -400
   * - setup uncertainty
     - -30
     - -30
   * - setup of the capturing flop at SS, about
     - -25
     -
   * - setup of the SRAM
     -
     - -50
   * - port register skew allowance, about
     - -15
     -
   * - early SRAM clock tap
     -
     - -40
   * - left, as derated delay
     - 363
     - 313
   * - left at the 1.113 late cell derate
     - about 326
     - about 281

That holds the transfer gate, a buffer tree of three levels and the enable
muxes only if the report registers are placed next to the east pins. These
two are the tightest budgets of the block. The path to ``ce_in`` must also
meet the SRAM's 50 ps of hold at FF, which the committed change list mends
(see Engineering changes).

The R2 loop has the full cycle: 833 ps less 30 ps of uncertainty and about
25 ps of setup leave 778 ps of derated delay, about 700 ps of library delay
at the 1.113 derate. It holds the clock-to-output of the result register, the
256-bit forward select, the 4:1 lane select, the tag distance and rollover
select, the 20-bit saturating increment and the lane merge.

The read data path from a row SRAM into R1 takes the SRAM's clock-to-output
at the 1.166 derate (218 ps in the kit's view, 254 ps derated). With 30 ps
of uncertainty and about 25 ps of setup, that leaves about 525 ps of derated
delay, and the path gains the 40 ps of the early SRAM clock tap on top. The
write data and address paths into the SRAMs lose those 40 ps and start from
plain registers.

The paths between ``clk`` and ``ring_clk`` in both directions and the path
from ``rst_n`` are bounded to one core period, 833 ps. The path from
``ring_rst_n`` is bounded to one ring period.

Measured at 833 ps
------------------

The own timing of the run 21 layout on sign-off's SS extraction gives the
worst setup slack of each path class below. Sign-off's own worst setup slack
in run 21 was +10.5 ps, at ``rpt_data[24]``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Path class
     - Worst setup slack, ps
   * - ``rpt_ready`` to the report queue registers
     - +8.7
   * - header ports
     - +12.4
   * - point query (``pair_last`` to ``change``)
     - +13.6
   * - bucket scan
     - +15.1
   * - ``rpt_ready`` to the report SRAM's ``ce_in``
     - +20.9
   * - reverse hash
     - +34.4
   * - epoch control
     - +35.5
   * - key mix
     - +51.5
   * - R2 loop
     - +58.4
   * - SRAM read to R1
     - +68.9
   * - scan ports
     - +75.2

At 833 ps the R2 loop is no longer the critical path of the block. The
``rpt_ready`` path is. Every class closed by the setup repair of the layout
flow (resizing and a small share of SLVT), so the restructures considered
for the ``rpt_ready`` path, the point query and the R2 loop were not made
then.

Decode path of release 3.1
--------------------------

Timing at placement, before any setup repair, failed on three paths of the
decode, both in the head's release 2.1 layout at 833 ps and seed 1 and in
the derivative's committed placement (run 43, trial H) at 1000 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Head, ps
     - Derivative, ps
   * - ``u_epoch_control.threshold`` to ``u_bucket_scan.record_valid``
     - -286.2
     - -186.7
   * - ``u_epoch_control.threshold`` to ``u_point_query.report_valid``
     - -83.5
     - -8.7
   * - ``u_point_query.pair_prior`` to ``change``
     - -24.8
     - -107.7

The derivative's figures are the worst of each path class. Release 3.1 mends
the first two in the RTL. The threshold reaches the compares through copies
among them (see Epoch close and decode), and the bucket scan registers its
heavy flags before it reduces them (see Units and pipeline). Release 3.1 also
subtracted every pairing of the point query's candidates beside the compares,
but over three placements that made the point query no better (-129.0 ps on
the derivative's mean against -109.3 ps without it, run 49), so the
subtraction follows the minimums again after release 3.1. What remains of
the point query's path at eight rows is the wire from the first channel to
the east strip.

The reverse hash's search loop failed at placement too, from the one-hot
``level`` register through the level select of the survivor bitmap and
group, the survivor OR and the step decision (-246.9 ps on the head, -256.2 ps
on the derivative). Release 3.1 keeps the current level's survivor bitmap,
group, last-group flag and survivor flag in registers: a test loads them,
an emit clears the picked lane, a descend saves them for the level above,
and a return restores the saved ones. The next tested group and the search
flag are registers too, the group with a copy beside each row's lane test,
and the mask fields of the next level are selected ahead. The step table and
the cycle of every step are unchanged.

Engineering changes
===================

The ECO stage sits between routing and the final stage. It reads the routed
database and the change list ``flow/eco_changes.txt``, checks every line
against the database, applies the changes and routes again only the nets
they touch. The final stage, and so the GDS, the final netlist and sign-off,
always read its output. With an empty list the stage passes the routed
database, DEF and SPEF on unchanged.

The committed list holds two threshold swaps that mend the hold of the
report SRAM's enable at FF, where run 21 read -3.4 ps from ``rpt_ready`` to
``u_report_ram.u_macro/ce_in`` in both modes. That path runs on SLVT cells
that setup repair chose, and it has little setup to give, so no buffer is
added. The SRAM's clock buffer (``sram_clock_buffer_1``) goes to SLVT, which
clocks the macro a little earlier, and one AO221 on the enable path
(``_052630_``) goes to LVT, which slows the enable. The next sign-off run
must confirm the change.

The header of the change list gives its format. Five kinds of change are
accepted: a resize to a cell of the same pins and functions, a swap to
another threshold flavor, a buffer after a driver or in front of named load
pins, the removal of a buffer, and the use of a spare cell in place of its
ties. Names are written as the timing reports print them. The stage stops
with an error, before anything is changed, on a line that it cannot read, on
an unknown kind or cell, and on a name that matches no object or several.

To try a change, write it to a list of your own and pass the list on each
make call that reaches the stage, because a call without it goes back to the
committed list and runs the stage again:

::

   make final ECO_CHANGES=build/my_changes.txt

Only the new and resized cells are legalized. Every other cell is locked for
that step. The wires of each net whose pins changed or moved are removed and
routed again, first globally and then in detail, and the layout is extracted
with the rules of the routing stage. The stage prints setup and hold at SS
and FF in both modes before and after the changes, and the slack at the pins
that each line touched. It stops after writing its output, so that the final
stage does not run, when the changes add slew, capacitance or fanout
violations, or leave a negative worst or total slack that is worse than
before.

A change must keep the function of the netlist, because the final netlist is
proved equal to the RTL. Use a buffer or a pair of spare inverters, for
example, and synthesize again for a change of logic.

In the ``shift`` scenes the stage's timer passes no edge through a clock
gate whose test enable is held high, so the registers behind the gates are
not timed there. Sign-off, the hand-off models and the own reports time
them, with the gate's falling arc mended in a copy of its Liberty.

Metal-only changes
------------------

A change that must keep the base layers of a released layout runs the stage
with ``ECO_MODE=metal`` on that layout's final database, fillers included.
The stage then accepts ``spare`` lines alone and refuses every other kind
while it checks the list. A tie cell whose loads are all taken stays in
place with its net, no cell is legalized, and every instance (name, master,
location, orientation and placement status) is compared with the start
after the edits and again after routing. Any difference stops the stage.
The final stage keeps the base's fillers and places none.

A change of logic on spare cells is derived, not written by hand.
``scripts/eco_patch.py`` reads the new RTL's synthesis and the base's netlist
and DEF. It finds the registers that the new netlist adds and the existing
registers whose next state reads them, reuses nets of the base that already
compute a needed function, maps the rest of each cone to the spare kinds
with a synthesis run limited to them, and places it on the free spares
nearest to its inputs. Each new register takes a spare flop clocked from the
nearest leaf of its own clock that no clock gate drives, with its scan
inputs left tied, so it is not scanned. For an existing register the patch
adds only the difference: its new function with the new registers at 0 must
equal its old one. The script checks each mapped cone against the new
netlist and the whole patched netlist against the new registers before it
writes the list.

Release 1.1
-----------

Release 1.1 adds ``STATUS`` bit 12, ``HEADER_SPACING``, to the release 1.0
layout as a metal-only change. The base is the 1.0 layout rebuilt from the
1.0 commit's own files (``make base-1.0``), which must repeat the released
final DEF byte for byte. The RTL change is the patch
``eco/release_1_1/rtl.patch``, which ``make synth-1.1`` applies to a copy of
the 1.0 RTL. The copy must equal the head's RTL. The change list
``flow/eco_changes_1_1.txt`` holds 30 spare connections.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Built from
   * - ``u_header_input.arrived_before``
     - a spare flop on a ``clk`` leaf
   * - ``u_epoch_control.header_spacing_flag``
     - a spare flop on a ``clk`` leaf, its reset and clear in spare gates
   * - ``u_config_sync.status_data[325]``
     - a spare flop on a ``clk`` leaf, its capture and reset in spare gates
   * - ``u_ring_node.mirror[325]``
     - a spare flop on a ``ring_clk`` leaf, its load and reset in spare gates
   * - ``u_ring_node.holding[12]``
     - the 1.0 register, whose D takes the old function OR the mirror bit
       when a ring read of ``STATUS`` loads the holding register

The build targets are ``base-1.0``, ``synth-1.1``, ``changes-1.1`` (the list
derived again and compared with the committed one), ``eco-1.1`` and
``final-1.1``, with ``layout-1.1`` for all of them, and ``checks-1.1`` and
``handoff-1.1`` for the own checks and views, all in build/release_1_1.


Eight-row derivative
====================

The derivative is the same engine with eight rows (``SKETCH_ROWS`` 8) at
the 1.0 GHz grade, for line cards that want no false reports at the same
line rate. It has eight row SRAMs and the two 256x64 SRAMs, and the ports,
registers, modes, chains, grade, uncertainties, port budgets, pin edges,
keep-out and metal use of the head. Its sign-off configuration is
signoff/sketch_engine_r8.toml, and ``make NAME-r8`` builds it in build/r8.
The RTL is the head's, and the top takes ``ROWS`` from the define
``SKETCH_ROWS``, 6 where it is absent. ``STATUS`` reads 0x00080000 after
reset.

With full lists the decode budget run (section Decode budget) gives no false
candidate at eight rows, against 12 to 31 at six, and the point query
reports every false candidate that it confirms. A full row drops more list
entries at eight rows, so more true keys can be missed when the lists
overflow: 3 to 16 of 33 to 35 at eight rows against 3 to 12 at six, over
seeds 1 to 10. The search takes 27,568 to 46,234 cycles there and the worst
total 64,794, inside the 250,000-cycle budget. The derivative's purpose is
therefore no false reports at the same line rate, not fewer missed keys.

The eight-row synthesis has 62,542 cells at 1000 ps, against 49,516 at six
rows (run 35). A row costs about 6,500 cells: 2,588 in its own hash, update
and memory wrapper, and 3,924 in the units that grow with the row count
(the reverse hash's list and intersection, the bucket scan's heavy tests,
the point query, and the mask staging and shadow of the ring node and the
configuration crossing). The stated SRAM power is 8 x 6 + 2 x 2 = 52 mW.

The floorplan stands four columns of two row memories in two pairs, each
pair's pins facing its own channel of four row units. The list memory
stands in a decode strip between the pairs, and the report memory in the
east strip under the keep-out. A strip beside a macro column is at least
16.2 um wide so that every row piece gets a tap, so a strip that holds a
256x64 macro is at least 49.1 um wide. The floorplan gives the decode and
east strips that width, and shares the rest of the width out to the west
strip (25%), the two channels (35% each) and the decode strip (5%). The
SRAM clock tap serves 2,276 inputs (8 x 266 + 2 x 74). On the 322 um wide
outline the clock tree's wires are held to 80 um between tree cells.

Eight-row outline
-----------------

The outline is a wide rectangle, width to height about 1.5:1, sized for 52%
utilization of the routed design. The first full pass was built on the plan's
estimate of 320.0 x 207.0 um (about 10,400 um2 of cells) and ended at 54.1%.
Its routed layout (run 37) gives the area that fixes the outline:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - placed cells, without taps and fill
     - 75,355
   * - of which hold cells
     - 3,909
   * - cell area, scan, clock trees, hold cells, repair and spares included
     - 11,866 um2
   * - taps and end caps
     - 267 um2
   * - macros, 8 x 33.25 x 84 um and 2 x 16.72 x 42 um
     - 23,749 um2
   * - total at 52%, (11,866 + 267 + 23,749) / 0.52
     - 69,002 um2
   * - core, width by height at 1.5:1
     - 321.7 x 214.5 um
   * - die, with the 1.08 um margin on each side
     - 323.8 x 216.5 um (70,124 um2)

The core is rounded to whole sites and rows, 321.678 x 214.38 um (5,957 sites
and 794 rows), which gives a die of 323.838 x 216.54 um, 70,124 um2, with a
height over width of 0.669. The floorplan check reads the core, die and
margin from this table at eight rows and fails a layout on any other outline.
It fails release 2.1's floorplan at eight rows on its core, its die and its
row count.


Sign-off
========

The block has one sign-off level, ``sketch_engine``, configured in
``signoff/sketch_engine.toml``, which includes the locked limits in
``signoff/sketch_engine.limits.toml``. It has two variants, each with a file
of its own for its design description, core period, build folder and views:
``head``, the head's full flow at 0.833 ns (the default), and
``release_1_1``, the metal-only change at 1.0 ns, whose file adds a frozen
check from the rebuilt 1.0 database that keeps the base layers, the pins and
the outline. Choose one with ``-D variant=release_1_1``. The functional
constraints take the core period from ``CORE_PERIOD_PS``, which each variant
sets for its ``func`` mode and the Makefile sets for the flow (833 for the
head, 1000 for the release 1.1 targets). The locked limits give 1.0 ns as
the longest period allowed, so the ``head`` variant adds a goal that holds
``period_ns`` to at most 0.8334 ns, and a head built at the 1.0 GHz period
cannot pass as the 1.2 GHz grade. It checks the testbench on the RTL and
the netlists, coverage and mutants, equivalence, clock-domain crossings,
setup and hold in both modes at the slow and fast corners with extracted
parasitics, port budgets, slew, capacitance and fanout, placement, routing,
the power grid and static drop, DRC and LVS.

The throughput figure is the testbench's ``headers_per_kcycle``: the headers
applied per 1,000 cycles, read from the applied-header counter, in a window
of the workload run in which one header is offered every two cycles on
repeated keys. Its goal is at least 480.7 at either period, which is line
rate at 1.0 GHz and more than line rate at 1.2 GHz (400.6 per 1,000 cycles).
The testbench fails on any lost header, so a passing run reads about 500
(499.8 in run 21).

The project's own scripts cover what the sign-off command does not measure:
utilization, skew, insertion delay, clock slew at every pin of the trees at
every corner, trunk layers, the SLVT share, a scan shift simulation through
every chain, and a four-state simulation in which no control output is
unknown after reset. The layout checks also print the three worst setup and
hold endpoints of each mode and corner and the hold and repair buffers by
class, and the hand-off views are each checked against the routed design. CI runs the lock, design and testbench checks, the flow
through global placement with its early sign-off run, equivalence of its
netlist with the RTL, mutants once the testbench passes, coverage from RTL
freeze on, and the floorplan check (utilization, keep-out, pin
sides, macro orientation, chains and routing layers). A full rebuild and
sign-off of every check runs outside CI.
