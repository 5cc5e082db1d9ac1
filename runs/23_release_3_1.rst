Runs 46 to 49, the long paths in the RTL and the closing layouts of release 3.1
===============================================================================

Releases 2.1 and 3.0 met timing only after the clock tree stage's sizing and
thousands of repair cells had recovered paths that failed at placement by up
to 300 ps. Release 3.1 fixes in the RTL the paths whose cause lies there, in
both configurations, and builds both with one flow. Run 46 judges the old and
the new RTL at placement, and their routed layouts, over three placements
each. Run 47 is the closing layout of each configuration and its sign-off,
run 48 the release runs, and run 49 judges the point query's change again on
the closing RTL.

Every placement ran ``make place`` and ``make endpoints`` (``-r8`` for the
derivative) on 4 threads, with ``PLACE_SEED`` 1, 2 and 3. The seed changes
only the global placement, so the three are small legal changes of the
placement of one netlist. Seed 1 is the flow's default. Timing at placement
is taken before any setup repair with ideal clocks at SS, under the grade, OCV
and uncertainty. Each placement was then taken through routing (``make
route``, ``make causes``) and to a final layout with an empty ECO list, and
sign-off's power check ran on it (``signoff run ... --only power``). The
figures of seed 1 before the change are those of the released layouts (run
33 for the head, run 44 for the derivative).

Before: releases 2.1 and 3.0
----------------------------

The head was placed with release 2.1's RTL and flow and the derivative with
release 3.0's (planned threshold trees, limit repairs with the test pins
free). Worst slack by class at placement, in ps; a class left out is met.

==============================  ======  ======  ======  =======  =======
Head, 833 ps (aim -42 ps)       Seed 1  Seed 2  Seed 3  Mean     Spread
==============================  ======  ======  ======  =======  =======
bucket scan                     -286.2  -171.9  -251.0  -236.4   114.3
reverse hash                    -246.9  -72.1   -120.5  -146.5   174.8
threshold to the point query    -83.5   -9.9    -47.3   -46.9    73.6
key mix and unmix               -36.7   -42.5   -18.4   -32.5    24.1
point query                     -24.8   -21.7   -20.4   -22.3    4.4
epoch control                   -4.7    -18.9   -3.3    -9.0     15.6
R2 loop                         -5.7    -16.1   -11.8   -11.2    10.4
SRAM read to R1                 -7.0    -7.3    -17.9   -10.7    10.9
``rpt_ready``                   met     -41.3   met     -13.8    41.3
==============================  ======  ======  ======  =======  =======

==============================  ======  ======  ======  =======  =======
Derivative, 1000 ps (aim -50)   Seed 1  Seed 2  Seed 3  Mean     Spread
==============================  ======  ======  ======  =======  =======
bucket scan                     -186.7  -146.1  -242.6  -191.8   96.5
reverse hash                    -256.2  -108.7  -145.2  -170.0   147.5
point query                     -107.7  -105.1  -90.0   -100.9   17.7
threshold to the point query    -8.7    -9.2    -169.2  -62.4    160.5
==============================  ======  ======  ======  =======  =======

Changes
-------

The changes are listed with the path, run and figure that called for each
in the design review, section Release 3.1 changes (R-1 to R-8):

* The threshold, its decrement and its zero flag are copied into registers
  among the heavy tests, one copy for each group of rows that stand together
  in the floorplan, and one in the point query. A copy loads one cycle after
  the threshold, through its own clock gate, on the register ``copy_load``.
  The derivative's planned threshold trees are dropped.
* The bucket scan registers the heavy flags, word and valid after the
  compare and reduces them to ``record_valid`` in the next cycle.
* The point query subtracts every pairing of its two candidate minimums
  beside the compares and selects one. The differences are kept in
  synthesis, which had folded them back into one subtraction after the
  select (-153.4, -132.8 and -147.1 ps on the derivative).
* The reverse hash keeps the current level's bitmap, group and flags, the
  next tested group and the search flag in registers, and selects the mask
  fields of the next level ahead. Every step keeps its cycle.
* The two terms of the reset bypass are kept in synthesis (run 47).
* Both configurations place with the same settings: no planned fan-out
  trees, and the limit repairs see the nets behind the constant test pins.

Two changes were tried and taken back: copies of the mix keys beside the
mix and the unmix (the key mix read -44.9, -42.6 and -51.5 ps against -38.8,
-53.9 and -56.6 ps without them), and a placement region for the point
query in the east strip (-1,457.7, -633.2 and -900.9 ps).

After: release 3.1
------------------

==============================  ======  ======  ======  =======  =======
Head, 833 ps (aim -42 ps)       Seed 1  Seed 2  Seed 3  Mean     Spread
==============================  ======  ======  ======  =======  =======
bucket scan                     met     -48.3   met     -16.1    48.3
reverse hash                    -23.1   -26.3   -66.0   -38.5    42.9
threshold to the point query    met     met     met     met      0
key mix and unmix               -24.0   -28.0   -40.0   -30.7    16.0
point query                     -14.6   -37.1   -2.0    -17.9    35.1
epoch control                   met     -0.2    -33.9   -11.4    33.9
R2 loop                         met     met     met     met      0
SRAM read to R1                 met     met     met     met      0
``rpt_ready``                   -95.9   -99.5   -99.8   -98.4    3.9
==============================  ======  ======  ======  =======  =======

==============================  ======  ======  ======  =======  =======
Derivative, 1000 ps (aim -50)   Seed 1  Seed 2  Seed 3  Mean     Spread
==============================  ======  ======  ======  =======  =======
bucket scan                     met     -34.2   -68.7   -34.3    68.7
reverse hash                    -64.0   -73.7   -56.0   -64.6    17.7
point query                     -149.5  -109.4  -128.0  -129.0   40.1
epoch control                   met     -47.9   met     -16.0    47.9
threshold to the point query    met     met     met     met      0
==============================  ======  ======  ======  =======  =======

On the head every class but ``rpt_ready`` is within the aim on the mean of
the three placements, and the reverse hash (-66.0 ps, seed 3) and the
bucket scan (-48.3 ps, seed 2) pass it at one seed each. ``rpt_ready``
reaches the report queue's pointers from an input delay of 400 ps, a port
budget of the requirements, and is excepted at 833 ps. The R2 loop, the
other exception, is met at every seed.

On the derivative two classes stay over the aim:

* The point query's two candidate minimums come from the two channels,
  140 um apart, and the subtraction and select sit in the east strip. Either
  the pair registers of the first channel drive their 140 um to the
  subtraction (seed 2 and 3, from ``pair_last``), or the row registers drive
  it to the pair compare (seed 1, ``row_prior[20]`` to ``pair_prior[4]``),
  about 175 ps of wire and slew buffers either way. The four differences,
  keeping them in synthesis, and the region in the east strip are the three
  attempts.
* The reverse hash's worst paths now start at ``cur_bitmap`` and run through
  the pick and the mask narrowing into ``cur_mask`` of rows in both channels.
  The level registers, the registered group, search flag and fields, and a
  third form with a tree-based survivor select (-150.0 and -109.0 ps, not
  kept) are the three attempts.

After the clock tree stage's sizing no class fails on the derivative at any
seed, and on the head only ``hdr_key[21]`` to its port register (-65.6 ps)
and ``rpt_ready`` (-10.2 ps) at seed 2, which the later setup repair mends.
Before the change the head read -0.7 ps (seed 2) and -8.1 ps (seed 3) there.

Cells and power
---------------

Placed cells without taps on the final layouts, by ``scripts/buffer_report.py``,
and the repair cells of ``make causes``. Seed 1 before is the released layout.

=====================================  ========================  ========================
Cells, mean (spread) of seeds 1 to 3   Head: 2.1 to 3.1          Derivative: 3.0 to 3.1
=====================================  ========================  ========================
synthesis and scan                     49,311 (88) to 48,633     61,975 (104) to 61,874
                                       (477)                     (70)
setup repair                           3,144 (3,996) to 526      1,769 (2,710) to 1,652
                                       (1,530)                   (2,622)
logic rebuilt by setup repair          547 (76) to 331 (780)     973 (115) to 847 (229)
limit repair                           2,963 (71) to 3,256       3,850 (682) to 3,998
                                       (445)                     (585)
setup, rebuilt and limit repair        6,655 to 4,113            6,592 to 6,497
hold repair                            3,047 (1,283) to 2,592    3,033 (608) to 4,161
                                       (232)                     (1,088)
planned trees                          701 (25) to 704 (6)       1,839 (173) to 726 (16)
clock trees                            702 (263) to 790 (16)     1,086 (204) to 991 (389)
placed cells                           61,073 (4,745) to 57,489  75,208 (2,416) to 74,933
                                       (865)                     (3,366)
=====================================  ========================  ========================

The head needs 2,542 fewer repair cells on the mean and places 3,584 fewer
cells. Its synthesized netlist has 48,798 cells against 49,726 for release
2.1's RTL, because the reverse hash lost its per-level bitmaps and their
level select, and 48,380 of them are left in the closing layout against
release 2.1's 49,343. The derivative's netlist has 62,380 cells against
62,542. The derivative's
setup, rebuilt and limit repair is the same within the spread (6,497
against 6,592), but the 1,190 buffers of the threshold's planned trees are
gone. Its hold repair rose by 1,128 cells on the mean, beyond the spread. The
rise is spread over the classes, the R2 loop's unchanged RTL included (587
to 1,260 cells at seed 2 and 1), so it follows the clock tree's leaves rather
than the added registers. The registers added, less the reverse hash's
per-level arrays, are 188 flops at six rows (12,864 to 13,052) and 243 at
eight (15,992 to 16,235), 1.5% of the flops.

Power in the workload run at TT, sign-off's power check, in mW:

=====================  ======  ======  ======  ======  ======
Configuration          Seed 1  Seed 2  Seed 3  Mean    Spread
=====================  ======  ======  ======  ======  ======
head, release 2.1      79.02   79.15   79.02   79.06   0.13
head, release 3.1      79.33   79.29   79.20   79.27   0.13
derivative, 3.0        92.55   92.56   92.54   92.55   0.02
derivative, 3.1        92.67   92.46   92.68   92.60   0.22
=====================  ======  ======  ======  ======  ======

Power rose by 0.21 mW on the head and 0.05 mW on the derivative on the
mean, beyond the head's spread of 0.13 mW. On the head the clock's share
rose from 3.68 and 3.71 mW (seeds 2 and 3 before) to 3.82 to 3.94 mW, in step
with the 188 added flops and the copies' clock gates, while the logic's fell
from 1.09 and 1.16 mW to 1.04 and 1.05 mW.

Routed setup on the router's extraction moved from +9.0 and +10.4 ps (seeds 2
and 3 before) to +2.5, -0.8 and +0.5 ps on the head. The worst routed path is
the ring-to-core budget of ``keys_differ`` in both, which the RTL change does
not touch, and the setup repair after routing and sign-off's extraction
decide it. The derivative's routed setup rose from +7.5 ps to +29.3, +33.8
and +30.6 ps.

What was checked, and what was not
----------------------------------

* The locked testbench passed at bench seeds 1 to 8 in three configurations
  (six rows at 833 and 1000 ps, eight rows at 1000 ps), 264 runs on the
  revised RTL before the reset bypass change, every six-row log reading
  ``ROWS 6`` and every eight-row log ``ROWS 8``. Every step count, candidate
  count and draw of run 41 is unchanged. One run cycle changed: the decode
  run at eight rows and seed 1 took 367,524 cycles against 367,394, because
  the flag stage completes each scan a cycle later (finding N-1).
* The reset bypass change was proved equal to the old bypass as a function
  of ``test_mode``, the pin and the last flop, outside the repository, and a
  wrong term failed the same proof. The bench ran at seed 1 on it in sign-off
  (run 47).
* Coverage and mutants on the revised RTL: 100% of lines and 99.3% of
  branches in both configurations, 29 of 30 and 19 of 20 mutants killed, the
  two survivors being the known ones that cannot show at the ports. No new
  survivor.
* The old and new reverse hash were compared at their ports in simulation
  (400,000 cycles at each of ten seeds and both row counts, and 9 million
  cycles in the review), with no mismatch. A sequential equivalence proof of
  the two was tried and ended undecided after 1,659 s, so the reverse hash
  rests on simulation. The old and new point query were proved equal at six
  and eight rows under a bounded model of its loads.
* The copies' values were compared with the present threshold at every
  compare of the bench by a probe outside the repository: no mismatch in
  about 250,000 compares.

Run 47, closing layouts and sign-off
------------------------------------

The closing layout of each configuration is seed 1 of the new RTL, built by
``make final`` and ``make final-r8`` in the repository's build folder, and
judged by ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff-r8
SIGNOFF_FLAGS=--record`` on 7 cores each. ``make hold-eco`` on the head's
routed layout found the report SRAM's enable at -10.9 ps of hold at FF on
sign-off's extraction and wrote two swaps (setup 4.4 ps, hold 3.9 ps after
them), which are the head's ECO list. The derivative's list is empty.

The first closing run of the head failed sign-off's crossings check::

    fail unlisted/func: 668 crossings with no [[crossing]] entry: rst_n
    (asynchronous) to u_row[5].u_update.u_result_gate.u_cell.ENA (clk)

Synthesis of the revised RTL had mapped the reset bypass as an AO32 with
``rst_n`` in a redundant term, which ``test_mode`` = 0 does not block.
Release 2.1's netlist had ANDed the pin with ``test_mode``. The bypass's two
terms are now kept (finding R-8), and both configurations were laid out
again from that RTL. The figures of run 46 after the change are of this RTL.

Sign-off of the second closing layouts::

    SIGNOFF FAIL sketch_engine-head (not signed off): 28 passed; failed:
    rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL sketch_engine_r8 (not signed off): 28 passed; failed:
    rebuilt; not applicable: frozen, antenna, levels, faults, record

The rebuilt check ran before the views of these layouts were committed. Once
``make manifest`` had compared the shift models with this sign-off and
``make views`` had copied them, ``signoff run --only rebuilt,lock`` passed 10
of 10 in both, and the views were committed with the record (``374c87e``).

=================================  ================  ================
Figure (sign-off)                  Head              Eight rows
=================================  ================  ================
setup slack, SS, func              +1.3 ps           +42.0 ps
hold slack, SS, TT, FF             +29.6, +15.8,     +27.0, +14.8,
                                   +6.1 ps           +7.9 ps
shift setup slack, SS              +4,686.8 ps       +4,652.4 ps
port-register skew                 7.6 ps            17.6 ps
electrical                         13 of 13          13 of 13
static IR drop, VDD                0.70%             0.61%
power in the workload run          79.33 mW          92.67 mW
placed cells without taps          57,373            76,388
cell area                          9,375 um2         12,004 um2
wire length                        391,848 um        504,377 um
bench, gate-level runs             15 of 15, 22      15 of 15, 22
                                   of 22             of 22
lines, branches                    100%, 99.5%       100%, 99.5%
mutants, all and control           29 of 30, 19 of   29 of 30, 19 of
                                   20                20
=================================  ================  ================

The head's worst setup path is ``hdr_key[12]`` to its port register, a
header port budget, and its worst hold path ``rpt_ready`` to the report
SRAM's enable at FF. The derivative's worst setup path is the point
query's row stage (``row_last[60]`` to ``pair_last[4]``), the crossing from
the first channel that run 46 found at placement, and its worst hold path
``u_point_query.report_data[63]`` to the report SRAM's write data at FF.

The own checks of ``make signoff`` and ``make signoff-r8`` on the same
layouts all passed:

* clock slew at every tree pin: 51.8, 40.2 and 36.6 ps at SS, TT and FF on
  the head, 49.4, 36.4 and 33.5 ps on the derivative, the same in both modes;
* trunk layers (7,827 and 10,639 um, all on M6 and M7), SLVT 4.6% and 3.4%
  of the instances, utilization 50.3% and 52.2%;
* the floorplan and chain check (16 chains of 470 to 866 flops on the head,
  534 to 1,084 on the derivative);
* the four-state reset simulation (``XPROP PASS``) and the scan shift
  simulation (``SCAN PASS``) in both;
* the counter saturation bench on each final netlist from X
  (``make saturation-gates`` and ``make saturation-gates-r8``,
  ``SATURATION PASS``).

``make ci`` passed on a clean clone of ``ca8bd3a`` with an empty HOME in
1,316 s (22 minutes), beside the two closing sign-off runs.

Run 48, release runs
--------------------

Each configuration was built from a clean clone of ``374c87e`` with an empty
build folder, by ``make release SIGNOFF_CORES=7`` and ``make release-r8
SIGNOFF_CORES=7`` side by side. Both final DEFs are the closing runs' byte
for byte (head ``ab40178c``, derivative ``a2655cf9``). Sign-off with the
release bars::

    SIGNOFF PASS sketch_engine-head: 30 passed; not applicable: frozen,
    antenna, levels, faults
    SIGNOFF PASS sketch_engine_r8: 30 passed; not applicable: frozen,
    antenna, levels, faults

The record check passed 17 of 17 items in both, against run 47's recorded
figures. The head's release run then ran every own check, all passing with
the closing run's figures, and wrote the manifest (``sign-off PASS on this
GDS``, ``checks pass``, ``shift models against sign-off pass``). It ended
with exit 0 after 6,809 s. When this record was written, the derivative's
release run had passed its clock slew check in func at SS, TT and FF and in
shift at SS, with the closing run's figures, and was still running the rest
of its own checks and the manifest.

Run 49, the point query's differences judged again
--------------------------------------------------

On the closing RTL the derivative's point query read -129.0 ps on the mean
of three placements, worse than release 3.0's -100.9 ps. The closing RTL was
placed again at seeds 1 to 3 with the point query's subtraction after the
minimums, as in release 3.0, and everything else unchanged:

==========================  ======  ======  ======  =======
Point query, worst (ps)     Seed 1  Seed 2  Seed 3  Mean
==========================  ======  ======  ======  =======
derivative, differences     -149.5  -109.4  -128.0  -129.0
derivative, no differences  -114.6  -111.1  -102.2  -109.3
head, differences           -14.6   -37.1   -2.0    -17.9
head, no differences        -8.6    -1.3    met     -3.3
==========================  ======  ======  ======  =======

The change did not improve its class in either configuration, so it was
taken back after release 3.1 (``5bf9e69``). The head's gain over release
2.1 (-22.3 ps on the mean) came from the threshold copy, which removed the
threshold's compare from the point query's last stage. Release 3.1 keeps the
differences, since its closing layouts and release runs are built from
``374c87e``, and the next layout of either configuration builds without
them. The bench ran on the change at bench seed 1 in both configurations.
