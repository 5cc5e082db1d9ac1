Runs 25 to 28, the spacing run timed by the ring clock
======================================================

Release 2.0's layout met every timing, layout and own check at 833 ps (run
23), but the testbench's spacing run failed there, and with it the gate-level
runs of that test, coverage and mutants. The run counted in ``clk`` cycles a
time that the ring clock sets. These runs change the testbench's waits, show
every run at both periods and from every start, run the counter saturation
bench on both netlists from every start, and then make the release. The RTL,
flow and layout did not change.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - What ran
     - Verdict
   * - 25
     - ``1611903``
     - sign-off's lock, design, bench, coverage, mutants and gate-level runs
       of the head at 833 ps, on a layout built from that commit (same final
       DEF as run 23)
     - every check passes: bench 15 of 15, coverage 100% lines and 99.3%
       branches, mutants 29 of 30 and 19 of 20, gate-level 22 of 22 from
       every start
   * - 26
     - ``1611903``
     - the same checks of the release 1.1 variant at 1000 ps, on the 1.1
       netlists
     - every check passes: bench 15 of 15, coverage 100% and 99.3%,
       mutants 29 of 30 and 19 of 20, gate-level 22 of 22 from every start
   * - 27
     - ``ab4b19f``
     - ``make saturation-gates`` on the synthesized netlist from X, three
       random starts and all ones, and on the final netlist from the random
       and all-ones starts
     - every run passes, 6,605,034 cycles and every report as the model
       expects
   * - 28
     - ``c0004b4``
     - ``make release`` in a clean clone and an empty build folder, with
       ``SIGNOFF_CORES=8``
     - SIGNOFF PASS with the release bars, 30 checks passed, record 17 of
       17; every own check and the manifest pass

Cause
-----

The spacing run started two waits at the COMMIT frame and counted them in
``clk`` cycles: 150 cycles before the headers that must land in the init
sweep that the commit starts, and 70 to 120 cycles for a pair of headers
stepped across the clearing cycle of a ``CLEAR_FLAGS`` commit. Both stand
for ring time. The frame takes six ``ring_clk`` cycles up to its status
byte, the core copies the commit 10 to 20 ``clk`` cycles after the edge at
which the node samples that byte, and a mirrored register can be 10
``ring_clk`` cycles old (Sketch engine interface, sections Commits and
Registers). In the simulator that sign-off uses, the frame event also fires
when the waiting thread is forked, 20 ns before the frame's first byte.

At 833 ps the 150 cycles ended 125 ns after the fork, and the ``STATUS``
read after the headers still saw the status from before the sweep.

Fix
---

The waits now count from the ``ring_clk`` edge at which the node samples a
byte of the COMMIT frame, found on the ring input, and the bench fails if
the frame found there is not the COMMIT frame:

* The headers of an init sweep are sent 30 ``clk`` cycles after the edge
  that samples the status byte (the latest copy plus 10), and ``STATUS`` is
  read 11 ``ring_clk`` cycles after the last header, so that the mirror is
  newer than the headers. The read must show ``SWEEPING``, which shows that
  the sweep still ran after the headers. The headers landed 13 to 18
  ``clk`` cycles after the sweep started and at least 399 before it ended,
  at both periods (instrumented run of the new file, seed 1).
* The stepped pair is sent 0 to 50 ``clk`` cycles after the edge before the
  status byte. The 51 steps are the count of the old window.
* After a core reset, the mirror reads the reset values until
  ``CORE_IN_RESET`` falls and for up to 10 ``ring_clk`` cycles after it, so
  a poll for the end of the reset's sweep could end while the core still
  swept. In the spacing run at 833 ps it ended about 300 ns before the
  sweep did. Every such poll now waits for ``CORE_IN_RESET`` to read 0 and
  for the mirror's age first.

No check was removed or loosened. The read after the sweep's headers comes
11 ``ring_clk`` cycles after them rather than at once, which makes the
check stronger. The run list of the testbench still describes the stepped
pair as 70 to 120 ``clk`` cycles after the frame starts, because that file
is locked.

The spacing run with each tests file, in the simulator that sign-off uses and
built as sign-off builds its bench, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Tests file
     - Period
     - Result
   * - release 1.1 (``5d93071``)
     - 1000 ps
     - passes; pair cleared at offsets 70 to 95 and set from 96 (26 and 25
       steps)
   * - release 1.1 (``5d93071``)
     - 833 ps
     - fails with 2 errors, ``STATUS 00060010 after the headers, expected
       an init sweep`` in both pair rounds; pair cleared at 70 to 115 and
       set from 116 (46 and 5 steps)
   * - new (``1611903``)
     - 1000 ps
     - passes; pair cleared at 0 to 20 and set from 21 (21 and 30 steps),
       the same in sign-off's bench and in each of its eight gate-level runs
       of the test (run 26)
   * - new (``1611903``)
     - 833 ps
     - passes; pair cleared at 0 to 24 and set from 25 (25 and 26 steps),
       the same in sign-off's bench and in each of its eight gate-level runs
       of the test (run 25)

Two faults were put in to see the new checks fail. With the commit
request's synchronizer at 40 stages, the stepped pair read cleared at all 51
steps at both periods. With the bench waiting on a frame that is not the
COMMIT frame, it stopped with ``frame after the COMMIT write started has
address 00``. With ``rst_n`` held low over a poll after a reset, the poll
failed on ``CORE_IN_RESET``.

Other waits
-----------

Every other wait and time-out of the runs was read and measured in
simulations of the release 1.1 tests file from 0.5 to 2.0 ns (seed 1), some
with probes added. These stand for ring time or mix the domains:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Wait
     - What it stands for
     - Done
   * - polls after a core reset in the ring, resets and spacing runs
     - the end of the reset's sweep, read through a mirror that shows the
       reset values for a while
     - changed as in the spacing run
   * - the watchdogs of the ring and resets runs, 160,000 and 420,000
       ``clk`` cycles
     - mostly frames, 108 and 180 us of ring time
     - holds: 134,509 and 329,273 cycles used at 833 ps; they would trip
       below 0.696 and 0.584 ns
   * - the frame in the first ring cycle after both resets at their
       minimum, sent after the core release's five ``clk`` edges
     - a ring time
     - holds: at most 3.9 ns at 833 ps and 4.8 ns at 1000 ps against 5 ns;
       it fails at 2.0 ns
   * - ring run, 200 ``clk`` cycles after the 400 ns clock is restored
     - the mirror's refresh of ``GENERATION``
     - holds: the read comes 410 ns after the mirror's refresh at 833 ps
   * - ring run, 400 ``clk`` cycles before ``CORE_IN_RESET`` is read, and
       400 before the last header is read back
     - up to 3 ``ring_clk`` edges, and the mirror's age
     - holds at any period above 0.3 ns
   * - ring and saturate runs, lag bounds of 400 and 200 headers on
       ``HEADERS_APPLIED``
     - the mirror's age and a frame
     - holds: 27 and 99 headers at 833 ps
   * - resets run, 600 ``clk`` cycles for the handshakes after a reset
     - about 130 to 160 ns of ring time
     - holds: 500 ns at 833 ps
   * - commits run, 12 ``ring_clk`` cycles before a read inside the enable
       sweep
     - core time counted in ``ring_clk``
     - holds: the read comes 242 ns before the sweep ends at 833 ps
   * - the 1,500-cycle guard before a close, and the time-outs of polls
     - core time less the lateness of the epoch start, which polling sets
     - holds at any period above 0.33 ns
   * - the spacing run's ``hdr_valid`` high through a ``CLEAR_FLAGS`` commit
     - rises at the frame event and falls when ``COMMIT`` reads 0
     - holds at any period, because it spans the whole commit

The reset lengths and the positions in a frame are given in ns and follow
neither clock. The remaining waits stand for core time.

One weakness of the decode run came up in the same probe. Its last decode
is judged 40,000 ``clk`` cycles after its epoch starts, while that decode
took 25,443 to 44,195 enumeration steps, by the draw of keys. With the
bench's own seed at 3 or 5 (``+seed=3``, ``+seed=5``) the run fails at
833 ps (``CANDIDATES reads 1 (00000001), expected 31``) on an engine that
works. This is core time, not ring time, and the tests file was not changed
for it. Sign-off's bench and gate-level runs use the default seed and pass.
It is listed in signoff/pending (``bench_decode_wait``) with the test it
needs, a poll of ``STATUS.DECODING`` bounded by the model's step count.

Coverage and mutants at 833 ps
------------------------------

Run 25, sign-off's coverage and mutant checks of the head::

    PASS  bench        15 of 15 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 69 s
    PASS  gatesim      22 of 22 items passed, 1459 s
    PASS  mutants      2 of 2 items passed, 1506 s
            note: survivor 8 (all): rtl/point_query.sv:68: u_point_query.key_queue[245] inverted
            note: survivor 104 (control): rtl/epoch_control.sv:311: '!scan_count[8]' stuck at 1

Lines are 100% (1,006 of 1,006) and branches 99.3% (404 of 407). The two
mutants that survive are those of release 1.1, which cannot show at the
ports: the key queue's entry 245 is always read an even number of cycles
after its write, and no traffic takes the scan counter to bit 8. The
throughput figure was 499.8 headers per 1,000 cycles, as recorded.

Counter saturation on the netlists
----------------------------------

Run 27 ran the counter saturation bench (three epochs of 2,200,000 cycles,
every report checked against the model) on the netlists of run 25's layout,
which are those of run 23 byte for byte. The script now takes a start
state, and before the first clock edge it reads every register of the
netlist to see that the start took effect:

.. list-table::
   :header-rows: 1
   :widths: 22 18 36 24

   * - Netlist
     - Start
     - Registers before the first edge
     - Result
   * - synthesized
     - X
     - 12,864 unknown
     - passes, 449 s
   * - synthesized
     - random, seed 1
     - 6,466 ones, 6,398 zeros
     - passes, 246 s
   * - synthesized
     - random, seed 2
     - 6,492 ones, 6,372 zeros
     - passes, 256 s
   * - synthesized
     - random, seed 3
     - 6,350 ones, 6,514 zeros
     - passes, 251 s
   * - synthesized
     - all ones
     - 12,864 ones
     - passes, 263 s
   * - final
     - random, seed 1
     - 6,470 ones, 6,462 zeros
     - passes, 326 s
   * - final
     - random, seed 2
     - 6,416 ones, 6,516 zeros
     - passes, 307 s
   * - final
     - random, seed 3
     - 6,494 ones, 6,438 zeros
     - passes, 314 s
   * - final
     - all ones
     - 12,932 ones
     - passes, 321 s

Each run took 6,605,034 cycles and received the four reports that the model
expects. The final netlist from X passed in run 23's session (560 s). The
starts set the registers and leave the SRAM words unknown, and the logic
runs in four states. Sign-off's gate-level runs also fill the memories and
run in two states, which this bench does not. A two-state run of the whole
netlist ran about 80 times slower, which would take about 12 hours a start.
The flops of both netlists store their data inverted, so the run's own
copies of the cell models store it true and invert it at the output, which
keeps their function and makes an all-ones start put a 1 in every
register.

The first round failed on the synthesized netlist from all ones and from
random seed 2, with 7 and 6 reports against 4. The extra words were taken
at cycles 1 to 3 with ``rst_n`` low, from the start state, while the core
still works for three edges after ``rst_n`` falls (Sketch engine interface,
section Resets). The bench's monitor took transfers from time 0, and now
takes them once reset has acted, as the testbench's report checks do. A
netlist with the top counter bit of every lane tied to 0 fails the bench
from X (``report 0 ... change 8576, the model expects ... change
-1028575``), and an unknown start or a start that does not take effect
stops the run before it simulates.

Release run
-----------

Run 28 is ``make release`` in a clean clone of ``c0004b4`` beside the
locked files, with an empty build folder and sign-off on eight cores. It
took 81 minutes. The flow rebuilt run 23's final DEF byte for byte
(``fd1507182aacd09d``), and the views rebuilt in the hand-off equal those
committed in views/head. The end of the sign-off::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  slack        36 of 36 items passed, 515 s
    PASS  gatesim      22 of 22 items passed, 2329 s
    PASS  drc          3 of 3 items passed, 2342 s
    PASS  mutants      2 of 2 items passed, 2412 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sketch_engine-head: 30 passed; not applicable: frozen, antenna, levels, faults

Frozen has no frozen layout to compare in the head, the kit has no antenna
rules, no macro is a hardened block, and no fault is listed, so those four had
nothing to judge. The record check's 15 figures equal run 23's, and so do
these: setup +0.2 ps at SS (``rpt_ready`` to the report SRAM's ``ce_in``),
hold +28.4 ps at SS, +17.0 ps at TT and +3.3 ps at FF, IR drop 0.70%, power
79.5 mW, 66,079 placed cells, 0 router and DRC violations, 499.8 headers per
1,000 cycles.

The own checks all passed: clock slew 59.4 ps worst at SS against 60 ps,
186 trunk nets with 7,822 um of wire on M6 and M7, SLVT 10.3% of 66,079
instances, utilization 51.0%, floorplan and 16 chains, the four-state reset
simulation and the scan shift simulation. The manifest reads::

    commit c0004b48c6613b73ccaa83cd0b1c4818cb5264c8
    tree clean
    sign-off PASS on this GDS
    checks pass
    shift models against sign-off pass

Not run here: the release 1.1 targets (1.1 is built at its own commit), and
the counter saturation bench on the netlists of this run, which equal run
27's.
