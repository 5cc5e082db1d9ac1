=============
Release notes
=============

Release 3.1
===========

Release 3.1 is the next revision of both configurations, the head (six rows
at 1.2 GHz) and the eight-row derivative (1.0 GHz), built from one commit. It
fixes in the RTL the paths that failed at placement by up to 300 ps, so that
the layouts lean less on the clock tree stage's sizing and on repair
buffers, and both configurations take one flow. The function, ports,
registers visible at the ring, memories, outlines, keep-out, pin edges,
modes, 16 scan chains, grade, budgets and metal use are those of releases
2.1 and 3.0, which stay buildable from ``e22da29`` and ``7dbcf62``.

What changed
------------

* The threshold, its decrement and its zero flag are copied into registers
  among the heavy tests, one copy for each group of rows that stand together
  in the floorplan, and one copy in the point query. A copy loads one cycle
  after the threshold through its own clock gate. The first scanned word
  reaches the compares 13 cycles after a close and no query is in flight at
  a close or at the end of a sweep, so the lag is never seen.
* The bucket scan registers the heavy flags, the word and its valid after the
  compare and reduces the flags to ``record_valid`` in the next cycle. A scan
  therefore completes, and the decode starts, one cycle later than in 3.0.
  Lists, drops, overflow flags and counts are unchanged.
* The point query subtracts every pairing of its two candidate minimums
  beside the compares and selects one. Its latency is unchanged.
* The reverse hash keeps the current level's survivors, group and flags, the
  next tested group and the search flag in registers. Every step of the
  search keeps its cycle.
* The reset bypass is built from two kept terms, so that in the functional
  mode ``rst_n`` reaches only its synchronizer.
* Both configurations place with the same settings. The derivative's planned
  threshold trees are gone, and the head's limit repairs now see the nets
  behind the constant test pins. The head's hold ECO list is made again by
  ``make hold-eco`` for the new layout (two swaps at the report SRAM's
  enable).
* ``PLACE_SEED`` selects the global placement's seed, for judging a change
  over several placements.

Building release 3.1
--------------------

Check out the release commit in a clean clone, make ``build`` an empty
folder, and run ``make release`` for the head and ``make release-r8`` for the
derivative. Each runs its flow to GDS, writes and checks the hand-off views,
runs the sign-off command with the release bars, then the project's own
checks, and writes the manifest with the verdict on that GDS. Run 47 is the
closing run of each configuration, recorded with ``--record`` at commit
``374c87e``, and run 48 the release runs from that commit: ``make release
SIGNOFF_CORES=7`` and ``make release-r8 SIGNOFF_CORES=7`` side by side, each
ending in SIGNOFF PASS with the release bars (30 checks passed, frozen,
antenna, levels and faults with nothing to judge, the record check 17 of 17
against run 47), with final DEFs equal to run 47's byte for byte. Release
3.1 is signed off at commit ``374c87e``.

Figures of release 3.1
----------------------

From sign-off of the closing layouts (run 47), against the releases.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Head 3.1
     - Head 2.1
     - Derivative 3.1
     - Derivative 3.0
   * - setup slack at SS, func
     - +1.3 ps (``hdr_key[12]``)
     - +10.7 ps
     - +42.0 ps
     - +41.1 ps
   * - hold slack at SS, TT, FF
     - +29.6, +15.8, +6.1 ps
     - +27.7, +15.0, +3.4 ps
     - +27.0, +14.8, +7.9 ps
     - +29.4, +15.6, +6.6 ps
   * - shift setup at SS
     - +4,686.8 ps
     - +4,691.7 ps
     - +4,652.4 ps
     - +4,588.7 ps
   * - port-register skew on ``clk``
     - 7.6 ps
     - 17.3 ps
     - 17.6 ps
     - 11.3 ps
   * - synthesized cells, registers
     - 48,790, 13,052
     - 49,718, 12,864
     - 62,370, 16,235
     - 62,532, 15,992
   * - placed cells without taps
     - 57,373
     - 59,103
     - 76,388
     - 76,193
   * - cell area, utilization
     - 9,375 um2, 50.3%
     - 9,427 um2, 50.4%
     - 12,004 um2, 52.2%
     - 12,062 um2, 52.3%
   * - wire length
     - 391,848 um
     - 381,959 um
     - 504,377 um
     - 530,795 um
   * - power in the workload run, TT
     - 79.33 mW
     - 79.02 mW
     - 92.67 mW
     - 92.55 mW
   * - static IR drop on VDD
     - 0.70%
     - 0.70%
     - 0.61%
     - 0.61%
   * - coverage: lines, branches
     - 100%, 99.5%
     - 100%, 99.3%
     - 100%, 99.5%
     - 100%, 99.3%
   * - mutants killed, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - throughput, headers per 1,000 cycles
     - 499.8
     - 499.8
     - 500.4
     - 500.4

The head's worst setup path is now a header port budget (``hdr_key[12]`` to
its port register), where release 2.1's was ``rpt_ready`` to the report
SRAM's enable. Timing at placement, repair cells and power over three
placements of the old and new RTL are in run 46.

Known limits
------------

* At placement the derivative's point query (-129.0 ps on the mean of three
  placements) and reverse hash (-64.6 ps) stay over 5% of the period, and
  the head's ``rpt_ready`` path (-98.4 ps) is over it at 833 ps, as the
  port budget makes it. The clock tree stage's sizing meets every class.
* The derivative needs about as many setup, rebuilt and limit repair cells
  as release 3.0 (6,497 against 6,592 on the mean) and more hold cells
  (4,161 against 3,033). The head needs fewer of both.
* The head's worst setup slack at sign-off is +1.3 ps, on a header port
  budget, against +10.7 ps in release 2.1.
* A decode starts one cycle later after a scan than in 3.0. An epoch whose
  timer ends in exactly the cycle that the scan used to complete now holds
  its close where 3.0 would have abandoned the running decode.
* The reverse hash's restructuring rests on simulation against the old
  module and on the locked testbench. A formal proof of the two was tried
  and ended undecided.
* The point query's four differences did not improve its class over three
  placements (run 49) and were taken back after the release, at
  ``5bf9e69``. Release 3.1 keeps them, and the next layout builds without
  them.
* The limits of releases 2.1 and 3.0 stand: the head's placed count is over
  the requirement's figure of about 50,000, and eight rows miss more true
  keys when a full row drops list entries.

Release 3.0
===========

Release 3.0 of ``sketch_engine`` is the eight-row derivative
(``sketch_engine_r8``): the head's RTL with ``SKETCH_ROWS`` 8, ten SRAM
macros, at the 1.0 GHz grade, on a wide outline of its own. It is meant for
pipes that want no false reports at the head's line rate. Ports, registers,
port budgets, grade, modes, the 16 scan chains, pin edges, keep-out and
metal use are the head's, and ``STATUS`` gives the row count (0x00080000).
The head is release 2.1, unchanged.

What changed
------------

* The top takes ``ROWS`` from the define ``SKETCH_ROWS``, 6 where it is
  absent. design_r8.json sets it for synthesis, the simulations and the
  equivalence reference. No other RTL changed.
* The outline is 323.838 x 216.54 um (70,124 um2, height over width 0.669).
  Four columns of two row SRAMs stand in two pairs around their channels,
  the list SRAM in the decode strip between the pairs and the report SRAM in
  the east strip under the keep-out. The die area and aspect are goals of
  the derivative's sign-off limits.
* Each bit of the threshold and of its decrement gets a planned buffer tree
  at placement, with its register beside the root. The placer runs again
  around the trees, and the tree buffers go back to the middle of their
  loads. The slew repair had strung up to seven buffers in series on each
  bit (runs 40 and 43).
* The limit repairs free ``scan_en`` and ``test_mode`` while they run, so the
  nets behind the constant test pins are repaired like the rest, and the
  routing stage reports what is left over the limits with the pins free.
  The derivative's ECO list is empty.
* The clock tree bounds the wire between its cells to 80 um.
* The testbench's decode run sizes its margin and epoch by the row count
  and its own traffic, and ends with a decode in which entry 15 of row 4
  alone agrees with a key that must not be reported. The overrun run draws
  4 x (16 - ROWS) keys and fails after 100 draws without a slow list.
  ``make ci`` runs the bench, coverage and mutants of both configurations
  side by side.

The head's settings are unchanged, and its synthesized netlist, placed DEF
and final DEF at the release commit are those of release 2.1 byte for byte.

Building release 3.0
--------------------

Check out commit ``7dbcf62`` in a clean clone, make ``build`` an empty
folder, and run ``make release-r8``. It runs the derivative's flow to GDS in
build/r8, writes and checks the hand-off views, runs the sign-off command on
signoff/sketch_engine_r8.toml with the release bars, then the project's own
checks, and writes the manifest with the verdict on that GDS.

The release run (run 45, ``make release-r8 SIGNOFF_CORES=8``, 128 minutes)
ended in SIGNOFF PASS with the release bars: 30 checks passed, frozen,
antenna, levels and faults had nothing to judge, and the record check passed
its 17 items against run 44's figures. Every own check passed, and so did the
manifest with the comparison of the shift models with sign-off. Its final DEF
is run 44's byte for byte, and the head's final DEF built in the same clone
is release 2.1's. Release 3.0 is signed off at commit ``7dbcf62``.

Cells by class
--------------

Placed cells without taps, end caps and fill in run 44, by the names that
the layout stages give the cells they add (``scripts/buffer_report.py``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Release 3.0 (run 44)
     - Release 2.1 (run 32)
   * - synthesized, without the SRAMs
     - 61,913
     - 49,343
   * - setup repair buffers
     - 2,598
     - 1,955
   * - slew and load repair buffers
     - 3,589
     - 2,927
   * - hold cells
     - 3,414
     - 2,218
   * - planned trees (1,190 of them the threshold's in 3.0)
     - 1,911
     - 695
   * - clock tree cells
     - 1,046
     - 805
   * - logic rebuilt by setup repair
     - 1,038
     - 503
   * - spare cells and input port buffers
     - 684
     - 657
   * - total
     - 76,193
     - 59,103

Power in the workload run at 1.0 ns, at TT, from sign-off's power check and
``scripts/power_split.py``. The SRAMs' figure is their views' own power and
the 52 mW that the configuration states beside them (6 mW for each 256x256
macro, 2 mW for each 256x64 one).

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - mW
     - Internal
     - Switching
     - Leakage
     - Total
     - Release 2.1
   * - SRAMs, views
     - 26.96
     - 0.31
     - 1.29
     - 28.57
     - 27.19
   * - SRAMs, stated
     -
     -
     -
     - 52.00
     - 40.00
   * - clock tree
     - 1.47
     - 2.38
     - 0.00
     - 3.86
     - 3.64
   * - the rest
     - 7.27
     - 0.74
     - 0.11
     - 8.12
     - 8.19
   * - total
     - 35.71
     - 3.44
     - 1.40
     - 92.55
     - 79.02

The static IR drop is 0.61% (4.3 mV) on VDD at the stated 52 mW of SRAM
power. The SRAMs drew 80.6 mW in the workload run, 1.55 times that, which
puts the drop at about 0.95% (an estimate that scales the drop with the
SRAM power, as for the head).

Figures of release 3.0
----------------------

The figures come from the recorded sign-off (run 44, ``sketch_engine_r8``
in runs/signoff.csv) and its own checks, and the release run (run 45)
repeated them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - core period
     - 1.0 ns
     - 1.0 ns
   * - setup slack, func, SS
     - +41.1 ps, ``rpt_ready`` to the report queue
     - 0
   * - hold slack, worst of SS, TT and FF
     - +6.6 ps at FF, ``hdr_key[9]`` (+29.4 ps at SS, +15.6 ps at TT)
     - 0
   * - shift setup slack, SS
     - +4,588.7 ps
     - 0
   * - port-register skew on ``clk`` at SS
     - 11.3 ps
     - 50 ps
   * - clock slew, worst tree pin (own check, SS, TT and FF, both modes)
     - 49.3 ps at ``sram_clock_buffer_5/Y`` at SS
     - 60 ps
   * - clock insertion at SS, ``clk`` and ``ring_clk``
     - 343.5 ps (skew 28.9 ps), 265.9 ps (skew 5.0 ps)
     -
   * - SLVT share of instances (own check)
     - 4.2%
     - 28%
   * - static IR drop, VDD, at the stated SRAM power
     - 0.61% (4.3 mV)
     - 2%
   * - power in the workload run
     - 92.5 mW, 80.6 mW of it the SRAMs
     -
   * - die, area and height over width
     - 323.838 x 216.54 um, 70,124 um2, 0.669
     - 69,700 to 70,500 um2, 0.645 to 0.69
   * - placed cells without taps, cell area, utilization
     - 76,193, 12,062 um2, 52.3%
     - 125,000; 50 to 54%
   * - wire length
     - 530,795 um
     -
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - throughput in the bench at 1.0 ns
     - 500.4 headers per 1,000 cycles
     - 480.7
   * - bench
     - 15 of 15 items, and every run at bench seeds 1 to 8 in run 41
     - all
   * - coverage, mutants
     - 100% lines, 99.3% branches; 29 of 30 and 19 of 20
     - 90%; 85% and 70%
   * - gate-level runs
     - 22 of 22
     - all
   * - counter saturation on the final netlist (own run)
     - passes from X
     -

Known limitations of release 3.0
--------------------------------

* Eight rows give no false candidate in the model's budget lists but miss
  more true keys when a full row drops list entries: 3 to 16 of 33 to 35
  keys at eight rows, against 3 to 12 at six rows with 12 to 31 false
  candidates (run 34).
* Timing at placement stays over 5% of the period before setup repair in
  the bucket scan (-186.7 ps), the reverse hash (-256.2 ps) and the point
  query (-107.7 ps). The clock tree stage's sizing meets every class.
* The threshold's 41 planned trees hold 1,190 buffers, against the 410 that
  the slew repair used on the same nets, and the trees are kept from repair
  after placement.
* The gate-level saturation run was made from X only, with the SRAM words
  unknown, in four states.
* The derivative's bench runs take 36.3 s of the bench's 40 s budget.
* The two mutants that cannot show at the ports survive, as in release 2.1.
* The abstract obstructs M8 over the keep-out.


Release 2.1
===========

Release 2.1 of ``sketch_engine`` is the 1.2 GHz grade of release 2.0 with the
cells that repair added without need taken out. Function, ports, registers,
memories, ``ROWS`` 6, the frozen outline and keep-out, the modes, the 16
scan chains, the grade, the uncertainties and every port budget are those of
release 2.0. No RTL changed.

What changed
------------

Run 29 traced release 2.0's 12,719 repair and rebuilt cells to their causes
over three placements of each configuration. Two causes made most of them,
and the flow now removes both:

* The clock tree and routing stages freed ``scan_en`` and ``test_mode`` in
  the functional constraints so that hold repair would see the shift paths.
  With ``test_mode`` free, ``rst_n`` was timed through the reset bypass to
  every register within one core period, which no mode asks for, and it was
  the worst path of the setup repair. The stages now time the functional and
  shift modes as two scenes with the case analysis of each, and repair setup
  and hold once over all four scenes.
* The clock tree stage's setup repair buffered nets for slack and area on
  paths that met: about 7,000 buffers where sizing had left some 150 ends
  within 50 ps. It now sizes and rebuilds logic but buffers no nets, the
  routing stage's repair changes only the cells of failing paths, and a
  repair on the router's extraction ends the routing stage.

Beside them:

* Placement aims at a target density of 0.65 in place of 0.45, which
  shortens the long data nets on which most slew repair sat.
* ``scan_en``, ``test_mode``, the clock gates' SE pins and the core reset
  net get planned buffer trees, kept from later repairs, in place of what
  repair built on them. The core reset net's buffering is now designed.
* Slew is repaired with a 15% margin on global routes, because sign-off read
  up to 11% more slew than the router's extraction on long constant nets.
* ``make hold-eco`` searches cell swaps for the hold window of ``rpt_ready``
  to the report SRAM's enable, timed on an extraction made as sign-off makes
  it, and the ECO stage applies the one swap that it keeps in this layout.
  Release 2.0's two threshold swaps, which named its own layout's cells, are
  gone from the change list.
* The testbench's decode run waits for its last decode by polling
  ``STATUS.DECODING`` within the model's step count and 2,400 cycles, and
  fails if the decode outlasts it. With the fixed wait of release 2.0 it
  failed at bench seeds 3 and 5 on an engine that works. The run list
  describes the decode run and the spacing run's stepped pair as they run.

Cells by class
--------------

Placed cells without taps, end caps and fill, by the names that the layout
stages give the cells they add. The repair and rebuilt cells (setup, slew and
load, rebuilt) are 5,385 in release 2.1, against 12,719 in release 2.0 and
6,484 in release 1.0, whose layout counts setup buffers among its repair
buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Release 2.1 (run 32)
     - Release 2.0 (run 23)
     - Release 1.0
   * - synthesized
     - 49,343
     - 49,479
     - 49,146
   * - setup repair buffers
     - 1,955
     - 7,836
     - (in the next row)
   * - slew and load repair buffers
     - 2,927
     - 4,687
     - 5,447
   * - hold cells
     - 2,218
     - 2,630
     - 2,195
   * - planned trees
     - 695
     - 0
     - 0
   * - clock tree cells
     - 805
     - 594
     - 882
   * - logic rebuilt by setup repair
     - 503
     - 196
     - 1,037
   * - spare cells and input port buffers
     - 657
     - 657
     - 657
   * - total
     - 59,103
     - 66,079
     - 59,364

Power in the workload run at 833 ps, at TT, from sign-off's power check and
``scripts/power_split.py``. The SRAMs' figure is their views' own power and
the 40 mW that the configuration states beside them (6 mW for each 256x256
macro, 2 mW for each 256x64 one).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - mW
     - Internal
     - Switching
     - Leakage
     - Total
     - Release 2.0 total
   * - SRAMs, views
     - 25.86
     - 0.30
     - 1.03
     - 27.19
     - 27.26
   * - SRAMs, stated
     -
     -
     -
     - 40.00
     - 40.00
   * - clock tree
     - 1.30
     - 2.34
     - 0.00
     - 3.64
     - 3.86
   * - the rest
     - 7.37
     - 0.73
     - 0.09
     - 8.19
     - 8.34
   * - total
     - 34.53
     - 3.37
     - 1.13
     - 79.02
     - 79.47

Leakage is at TT, where sign-off judges power. Release 1.0's 73.3 mW was
measured at 1.0 GHz.

Release 2.1 is built by ``make release`` from a clean checkout and an empty
build folder, as release 2.0 is. The release run (run 33, commit
``e22da29``, ``SIGNOFF_CORES=8``) ended in SIGNOFF PASS with the release
bars: 30 checks passed, frozen, antenna, levels and faults had nothing to
judge, and the record check passed its 17 items against run 32's figures.
Every own check passed, and so did the manifest with the comparison of the
shift models with sign-off. Release 2.1 is signed off at that commit.

Masks: every layer is new against release 2.0, whose layout is rebuilt from
commit ``c0004b4``. The outline, the keep-out, the pins and the LEF are
release 2.0's.

Figures of release 2.1
----------------------

The figures come from the recorded sign-off (run 32, ``sketch_engine-head``
in runs/signoff.csv) and its own checks, and the release run (run 33) repeated them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - core period
     - 833 ps
     - 833.4 ps
   * - setup slack, func, SS
     - +10.7 ps, ``rpt_ready`` to the report SRAM's enable
     - 0
   * - hold slack, worst of SS, TT and FF
     - +3.4 ps at FF (+27.7 ps at SS, +15.0 ps at TT)
     - 0
   * - port-register skew on ``clk`` at SS
     - 17.3 ps
     - 50 ps
   * - clock slew, worst tree pin (own check)
     - 52.3 ps
     - 60 ps
   * - SLVT share of instances (own check)
     - 5.7%
     - 28%
   * - static IR drop, VDD, at the specification's SRAM power
     - 0.70% (4.9 mV)
     - 2%
   * - the same at the SRAM power of the workload run, 1.68 times that
       (estimate)
     - about 1.2%
     - 2%
   * - power in the workload run
     - 79.0 mW, 67.2 mW of it the SRAMs
     - below 79.5 mW
   * - placed cells without taps, cell area, utilization
     - 59,103, 9,427 um2, 50.4%
     - at most 59,364; at least 50%
   * - wire length
     - 381,959 um (466,488 um in release 2.0)
     -
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - throughput in the bench at 833 ps
     - 499.8 headers per 1,000 cycles
     - 480.7
   * - bench runs at 833 ps
     - 11 of 11, and at bench seeds 1 to 8 at 833 ps and 1000 ps
     - all
   * - coverage, mutants
     - 100% lines, 99.3% branches; 29 of 30 and 19 of 20
     - 90%; 85% and 70%
   * - gate-level runs
     - 22 of 22 from every start
     - all
   * - counter saturation on the final netlist (own runs)
     - passes from X, all ones and random starts 1 and 2, 6,605,034 cycles
       each
     -

Known limitations of release 2.1
--------------------------------

* The placed count (59,103) meets release 2.1's target but not the
  requirement's figure of about 50,000. The frozen outline needs at least
  9,217 um2 of cells besides the macros and taps for 50% routed utilization,
  and the layout has 9,427 um2.
* The recovery round of the repair on extracted wires, which downsizes cells
  and swaps them to lower-leakage flavors where slack allows, cost 0.4 ps of
  setup and was taken back. No cell was recovered beyond the removal of the
  causes.
* The path from ``rpt_ready`` to the report SRAM's enable has a window of a
  few ps between setup at SS and hold at FF, shared out after routing by
  ``make hold-eco`` for each layout.
* The planned trees are kept from repair, so no stage after the clock tree
  stage mends their slew.
* The gate-level saturation runs leave the SRAM words unknown and run in
  four states.
* A clear that wins over a spacing event in its own cycle would not be
  caught by the testbench, and the two mutants of release 1.1 that cannot
  show at the ports survive at 833 ps too.
* The abstract obstructs M8 over the keep-out.

Release 2.0
===========

Release 2.0 of ``sketch_engine`` is the 1.2 GHz speed grade: the head's full
flow from synthesis to GDS, closed at a core period of 833 ps on new base
layers. Function, ports, registers, memories, ``ROWS`` 6, the frozen outline
and keep-out, the modes, the 16 scan chains, the grade, the uncertainties and
every port budget in ns are those of release 1.1, and the per-cycle
throughput is the same, so one block serves pipes clocked from 1.0 to
1.2 GHz. The ring and shift clocks stay at 100 MHz. Release 1.1 stays the
1.0 GHz part (below).

What changed
------------

No RTL changed. The RTL of release 2.0 is release 1.1's with ``STATUS`` bit 12
in the RTL itself rather than on spare cells, and the four registers of that
bit are scanned. The changes are in the flow, the views and the testbench:

* The core period is a variable of the constraints (``CORE_PERIOD_PS``),
  833 ps in the head and 1000 ps in the release 1.1 targets, and each
  sign-off variant names its own design description and period. The head's
  variant holds ``period_ns`` to 0.8334 ns by a goal, because the
  specification's limit gives 1.0 ns as the longest period allowed.
* At 833 ps every path class met after the routing stage's setup repair,
  which resized cells and moved some to SLVT (10.3% of the
  instances). The restructures that the plan held ready for the
  ``rpt_ready`` path, the point query and the R2 loop were not needed and
  were not made (runs 20 and 21).
* The faster cells left the path from ``rpt_ready`` to the report SRAM's
  ``ce_in`` 3.4 ps short of the SRAM's hold at FF (run 21). The ECO stage
  mends it with two threshold swaps on the routed database (the SRAM's
  clock buffer ``sram_clock_buffer_1`` to SLVT, the AO221 ``_052630_`` on
  the enable path to LVT), committed in ``flow/eco_changes.txt``.
* The hand-off writes its views from an extraction made as sign-off makes
  it, times hold on a copy without resistance on the input nets, times the
  model check's inputs at the output loads that the model assumes, and
  compares the shift models with sign-off port by port (run 22). The
  ``rpt_ready`` arc that the head's earlier model check failed by 3.15 ps,
  and the shift models' ``scan_in`` hold, which was up to 9.6 ps optimistic
  against sign-off, are both fixed there.
* ``make saturation-gates`` runs the counter saturation bench on a netlist,
  from X, from all ones or from a random seed.
* The testbench's spacing run counted in ``clk`` cycles a time that the ring
  clock sets, and failed at 833 ps on an engine that behaved as the
  interface gives it. This was a fault of the test, not of the engine. The
  run's waits for a commit now start at the ring edge at which the node
  samples the COMMIT frame's status byte, and take the commit's latency
  (10 to 20 ``clk`` cycles after that edge) and the status mirror's age (10
  ``ring_clk`` cycles) from the Sketch engine interface, sections Commits
  and Registers. The polls after a core reset in the ring, resets and
  spacing runs wait until the mirror is newer than the reset. No check was
  removed or loosened, and every run passes at 833 ps and at 1000 ps (runs
  25 and 26).

Release 2.0 is built by ``make release`` from a clean checkout and an empty
build folder, which runs the flow from synthesis to GDS at 833 ps with the
ECO stage, the hand-off views and their checks, the sign-off command with
the release bars, the project's own checks and the manifest with the
verdict.

The release run (run 28, commit ``c0004b4``) ended in SIGNOFF PASS with the
release bars: 30 checks passed, frozen, antenna, levels and faults had nothing
to judge, and the record check passed its 17 items, with each of its 15
figures equal to run 23's. Every own check passed, and so did the manifest
with the comparison of the shift models with sign-off. Release 2.0 is signed
off at that commit.

An earlier release run (run 24, commit ``7963f19``) had failed on the spacing
run and on the shift models' hold at ``scan_in[12]``, 0.03 ps optimistic at
TT. Commit ``69768d0`` added a 0.5 ps guard to every input hold table, and the
views in views/head (``cac6eba``), written with it from the layout of run 23,
are the ones that run 28 rebuilt and compared.

Masks: every layer is new. The base layers, the placement and the wires all
come from the 2.0 flow, and the header and report pins sit at other
positions along their edges than in release 1.1. The outline, the keep-out
and the supply pins are those of release 1.1.

Figures of release 2.0
----------------------

The figures come from the release run (run 28), whose layout and figures
are those of the recorded sign-off (run 23, ``sketch_engine-head`` in
runs/signoff.csv), and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - core period
     - 833 ps
     - 833.4 ps
   * - setup slack, func, SS
     - +0.2 ps
     - 0
   * - hold slack, worst of SS, TT and FF
     - +3.3 ps at FF (+28.4 ps at SS, +17.0 ps at TT)
     - 0
   * - port-register skew on ``clk`` at SS
     - 19.8 ps
     - 50 ps
   * - clock slew, worst tree pin (own check)
     - 59.4 ps
     - 60 ps
   * - SLVT share of instances (own check)
     - 10.3%
     - 28%
   * - static IR drop, VDD, at the specification's SRAM power
     - 0.70% (4.9 mV)
     - 2%
   * - the same at the SRAM power of the workload run, 1.68 times that
       (estimate)
     - about 1.2%
     - 2%
   * - power in the workload run
     - 79.5 mW, 67.3 mW of it the macros
     -
   * - placed cells without taps, utilization
     - 66,079, 51.0%
     - about 50,000
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - throughput in the bench at 833 ps
     - 499.8 headers per 1,000 cycles
     - 480.7
   * - bench runs at 833 ps
     - 11 of 11
     - all
   * - coverage, mutants
     - 100% lines, 99.3% branches; 29 of 30 and 19 of 20
     - 90%; 85% and 70%
   * - gate-level runs
     - 22 of 22 from every start
     - all
   * - counter saturation on the synthesized and final netlists (own
       runs)
     - passes from X, three random starts and all ones, 6,605,034 cycles
       each (run 27; the final netlist from X in run 23's session)
     -

The views are in views/head. The integration notes say which views serve
which grade.

Known limitations of release 2.0
--------------------------------

* The worst setup path, ``rpt_ready`` to the report SRAM's enable, keeps
  +0.2 ps of setup after the ECO that mends its hold at FF.
* The placed count is 66,079 against about 50,000, mostly setup repair's
  buffering.
* The decode run judges its last decode after a fixed 40,000 ``clk``
  cycles, which the decode outlasts for some draws of keys. With the bench's
  own seed at 3 or 5 it fails at 833 ps on an engine that works. Sign-off's
  default seed passes. The run needs a poll of ``STATUS.DECODING`` bounded
  by the model's step count.
* The gate-level saturation runs leave the SRAM words unknown and run in
  four states, where sign-off's gate-level runs also fill the memories and
  run in two states.
* A clear that wins over a spacing event in its own cycle would not be
  caught by the testbench, and the two mutants of release 1.1 that cannot
  show at the ports survive at 833 ps too.
* The abstract obstructs M8 over the keep-out.


Release 1.1
===========

Release 1.1 of ``sketch_engine`` adds ``STATUS`` bit 12, ``HEADER_SPACING``,
to the release 1.0 layout as a metal-only change. The flag is sticky and is
set when ``hdr_valid`` is high at two consecutive ``clk`` edges at which the
core is out of reset, so that the chip can see a source that breaks the
header spacing rule, which corrupts counts with no other sign at the ports.
It is cleared by ``CLEAR_FLAGS`` like bits 5, 6, 8 and 9 and reads 0 after a
core reset (Sketch engine interface, section STATUS).

Every base layer and every placed instance of release 1.0 stays. The 1.0
layout is rebuilt from its own commit (``08d77ab``) and repeats its final DEF
byte for byte, and the change connects spare cells and routes their wires on
it. The RTL change is ``eco/release_1_1/rtl.patch`` on the 1.0 RTL, equal to
the head's RTL. Release 1.1 is built by ``make release`` in a clean checkout
of its commit (``9a28c38``) and an empty build folder, which runs the base,
the synthesis of the patched RTL, the change list derived again and compared
with the committed one, the metal-only ECO and final stages, the hand-off
views and their checks, the sign-off command with the release bars and the
project's own checks. At the head, ``make signoff-1.1`` runs the same steps
with the head's hand-off scripts. A trial at commit ``7963f19`` rebuilt the
1.0 base byte for byte, derived the same change list and passed the bench at
1.0 ns, but its views differ from views/release_1_1, because the head's
hand-off writes them from sign-off's extraction, so sign-off's rebuilt check
failed there and the trial was stopped. Build release 1.1 from its own
commit.

The release run (run 18 in runs/, commit ``9a28c38``) ended in SIGNOFF PASS
with the release bars: 31 checks passed, the frozen check among them, and the
record check found the figures within 2% of runs/signoff.csv. Every one of
the project's own checks passed (clock slew at every tree pin, trunk layers,
SLVT share, utilization, the floorplan, spare and chain check, the four-state
reset simulation and the scan shift simulation of the 1.1 netlist), and the
manifest says sign-off PASS on this GDS. It built the same final DEF as the
recorded sign-off (run 17). Two targets are not met and
stay in signoff/pending, as the limitations below say.

The change
----------

``flow/eco_changes_1_1.txt``, generated by ``scripts/eco_patch.py``, holds
33 spare connections. Four registers are new, each on a spare flop clocked
from the nearest ungated leaf of its clock and left off the scan chains, and
one register of 1.0 takes a new term.

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - Register
     - Spare flop
     - Clock leaf
   * - ``u_header_input.arrived_before``
     - ``spare_c7_r03_flop_0``
     - ``clknet_leaf_149_clk``
   * - ``u_epoch_control.header_spacing_flag``
     - ``spare_c6_r03_flop_0``
     - ``clknet_leaf_145_clk``
   * - ``u_config_sync.status_data[325]``
     - ``spare_c6_r01_flop_0``
     - ``clknet_leaf_29_clk``
   * - ``u_ring_node.mirror[325]``
     - ``spare_c6_r02_flop_0``
     - ``clknet_leaf_15_ring_clk``
   * - ``u_ring_node.holding[12]``
     - the 1.0 flop, its D now the old function OR the mirror bit when a
       ring read of ``STATUS`` loads the holding register
     -

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Used
     - Left
   * - ``INVx1``
     - 9
     - 127
   * - ``NAND2x1``
     - 11
     - 125
   * - ``NOR2x1``
     - 7
     - 129
   * - ``BUFx2``
     - 2
     - 66
   * - ``SDFHx1``
     - 4
     - 64

Sign-off's frozen check, from the rebuilt 1.0 database with base layers,
pins and outline kept, found no cell added, removed, resized or moved and 60
nets rerouted (run 17). The ECO stage changed 59 nets, 33 of them new, and
left no router violation. The masks that change are the routing layers M1 to
M7 and the vias between them (``scripts/changed_layers.py`` on the two final
DEFs: shapes differ on M1 to M7 on 59 nets, M8 and M9 are the same). The
base layers, M8 and M9 are those of release 1.0.

Release 1.1 also signs off with the product grade (1.113 late on cells,
1.166 on the SRAMs), hands over timing models of scan shift, and checks
counter saturation through the ports at RTL.

Figures of release 1.1
----------------------

The figures come from the recorded sign-off of the 1.1 layout (run 17),
which runs/signoff.csv holds as ``sketch_engine-release_1_1``, and its own
checks. The release run repeated them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS
     - +45.6 ps
     - 0
   * - hold slack, worst of SS, TT and FF
     - +9.7 ps at FF
     - 0
   * - port-register skew on ``clk`` at SS
     - 13.6 ps
     - 50 ps
   * - clock slew, worst tree pin (own check)
     - 52.1 ps
     - 60 ps
   * - static IR drop, VDD
     - 0.63%
     - 2%
   * - power in the workload run
     - 73.3 mW, 62.9 mW of it the macros
     -
   * - placed cells without taps, utilization
     - 59,364, 50.6%
     - about 50,000
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - throughput in the bench
     - 500.4 headers per 1,000 cycles
     - 480.7
   * - coverage, mutants
     - 100% lines, 99.3% branches; 29 of 30 and 19 of 20
     - 90%; 85% and 70%

The release views are in views/release_1_1. The integration notes describe
them and the four registers that scan does not reach.

Known limitations of release 1.1
--------------------------------

* The four new registers are not scanned, so the flag's logic and the new
  term of the holding register are not covered by scan patterns.
* A ``CLEAR_FLAGS`` that wins over a spacing event in its own cycle would not
  be caught by the testbench, because the clearing cycle is not visible at
  the ports.
* The placed count stays 59,364 against about 50,000, and the gate-level
  run of the saturation bench is not run (signoff/pending).
* The limitations of release 1.0 below hold too, except the two that 1.1
  fixes: the timing models now include scan shift, and the ECO stage
  refuses base-layer changes in its metal-only mode.

Release 1.0
===========

Release 1.0 of ``sketch_engine`` is the block of the frozen RTL (commit
``d8e708e``) laid out on the frozen outline by the flow of commit
``08d77ab``. The release run (run 14 in runs/) built it with
``make release`` from a clean checkout and an empty build folder: synthesis,
the layout flow to GDS with an empty ECO list, the hand-off views and their
checks, the sign-off command with the release bars, and the project's own
checks.

The release run ended in SIGNOFF PASS with the release bars: 30 checks
passed, the record check found the figures within 2% of runs/signoff.csv,
and every one of the project's own checks passed (clock slew at every tree
pin, trunk layers, SLVT share, utilization, the floorplan and chain check,
the four-state reset simulation and the scan shift simulation). Two targets
are not met and stay in signoff/pending, as the limitations below say.

Contents
--------

``make handoff`` writes the hand-off set into build/handoff. The views small
enough to review are committed in views/, and sign-off compares them with the
built ones.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``sketch_engine.gds``
     - the layout, merged with the kit's cells (the SRAMs are black boxes)
   * - ``sketch_engine.lef``
     - size, pins on their edges and layers, obstructions on M1 to M8 with the
       north-east keep-out open on M1 to M5, power pins on M9
   * - ``sketch_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode, derated by the grade, written
       without port drivers, one corner a session
   * - ``sketch_engine.v``, ``sketch_engine_physical.v``
     - the final netlist without and with taps and fill
   * - ``spef/sketch_engine_SS.spef`` and the other corners
     - the router's extraction of the final layout (the kit has one RC
       corner, so the three files are the same)
   * - ``sketch_engine_func.sdc``, ``sketch_engine_shift.sdc``,
       ``constraints/``
     - the constraints of both modes, flat and as sources
   * - ``grade.tcl``
     - the grade script
   * - ``manifest.txt``
     - the commit, the run, the verdict on this GDS and a checksum of every
       file

How to place the block in a chip is described in the Sketch engine
integration notes.

Figures
-------

The figures are those of the release run. The recorded run of the same
layout (run 13) gave the same figures, and runs/signoff.csv holds them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS
     - +47.8 ps
     - 0
   * - hold slack, worst of SS, TT and FF
     - +9.7 ps at FF
     - 0
   * - clock insertion delay and skew on ``clk`` at SS
     - 350 ps, 35.2 ps
     -
   * - port-register skew on ``clk`` at SS
     - 13.6 ps
     - 50 ps
   * - clock slew, worst tree pin
     - 52.1 ps
     - 60 ps
   * - static IR drop, VDD
     - 0.63%
     - 2%
   * - power in the workload run
     - 73.3 mW, 62.9 mW of it the macros
     -
   * - die
     - 194.076 x 289.98 um, 56,278 um2
     - 55,700 to 56,400 um2
   * - utilization
     - 50.6%
     - 52% at RTL freeze
   * - synthesized cells, placed cells without taps
     - 49,803, 59,364
     - about 50,000 placed
   * - SLVT share
     - 4.3%
     - 28%
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - throughput in the bench
     - 500.4 headers per 1,000 cycles
     - 480.7

Known limitations
-----------------

* The placed count is 59,364 standard cells against the requirement's
  50,000 or so. Three attempts against the repair and hold buffers are
  recorded in runs/, and the item stays in signoff/pending.
* Counter saturation at 2^20 - 1 is checked by a unit bench of the row
  pipeline only. The system bench cannot preload a bucket, and reaching the
  limit by traffic is beyond its time budget.
* Two mutants survive because their change never shows at the ports.
* The timing models are of the functional mode only. You time scan shift
  from the netlist, the SPEF and the flat shift constraints.
* The SRAM figures rest on a typical-only model and are estimates. The DRC
  deck reads the SRAMs as black boxes and runs on a sample of the die's
  windows.
* A metal-only fix through the ECO stage must be held to spare cells by
  whoever writes the change list, because the stage does not refuse
  base-layer changes.
* The abstract obstructs M8 over the whole block, the keep-out included,
  because the block's supply mesh runs there. The monitor in the keep-out
  takes its supply from M9 or from beside the block, which the chip must
  agree on.
