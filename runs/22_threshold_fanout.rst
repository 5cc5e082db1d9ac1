Runs 43 to 45, the threshold's fan-out and the closing layout of release 3.0
============================================================================

Run 40 placed the eight-row derivative with the bucket scan at -456.9 ps
before setup repair. Each bit of the threshold (``u_epoch_control.threshold``)
and of its decrement (``u_bucket_scan.threshold_minus_one``) feeds about 70
gate inputs of the 32 heavy tests and the point query, spread over the two
channels, 150 x 100 um apart. The slew repair at placement strung up to seven
buffers in series on each bit, 530 ps ahead of the compares. Run 39 had also
left the inverted ``test_mode`` at 264 ps of slew, because the repairs give a
constant net no slew, and run 40 mended it by sizing one generated inverter
in the ECO list. Run 43 is a series of placements (A to H) that fixed the
first cause in the layout, run 44 is the closing layout and its sign-off, and
run 45 the release run in a clean clone.

Every trial ran ``make place-r8`` and ``make endpoints-r8`` on 4 threads,
from run 40's synthesized netlist and floorplan, with seed 1.

Placement trials
----------------

Timing at placement is taken before any setup repair with ideal clocks, as in
run 36 (SS, grade, OCV and uncertainty). "Other" is the threshold's path into
the point query.

=====  ============================================  ==========  =======  ============  ===========
Trial  Layout                                        Bucket      Other    Reverse hash  Point query
                                                     scan (ps)   (ps)     (ps)          (ps)
=====  ============================================  ==========  =======  ============  ===========
40     slew repair only (run 40)                     -456.9      -307.2   -185.5        -85.4
A      planned tree on each bit, kept from repair    -313.5      -183.8   -185.3        -75.7
B      A, with the register beside one root buffer   -233.4      met      -190.6        -75.8
C      B, placed again around the trees              -139.1      met      -209.4        -86.7
D      C, trees left to the repairs                  -348.1      -11.2    -260.5        -83.0
E      C, tree buffers moved back to their loads     -179.7      -16.9    -158.8        -88.8
F      E, four loads a branch within 50 um           -165.5      -31.5    -154.6        -133.0
H      F, the top halved by place                    -186.7      -8.7     -256.2        -107.7
=====  ============================================  ==========  =======  ============  ===========

In trial A the register and its inverter still reached the tree's top
through four slew buffers, so B put them beside a single root. In B the
compares and the decrement still sat where the first placement had drawn
them toward the unbuffered fan-out, and C placed every cell again with the
trees in the netlist. C ended the routing stage with 17 tree inputs over
the 120 ps limit (up to 172 ps on the router's extraction), because the
second placement had spread the kept buffers. Left to the repairs (D), the trees were sized down
and strung with buffers again. E moves each buffer back to the middle of its
loads after the second placement. It routed at +21.1 ps of setup with 37
tree inputs over the limit (up to 168 ps), on the nets from the middle of the
core to every corner: the compares sit in four clusters, the two channels
above and below the decode strip, about 120 um from the middle. F bounds
the branches to four loads and ended with 6 tree inputs over the limit (up to
127 ps), and H halves the top by place, so that the root drives
two buffers, one over each channel. G, a binary tree throughout, gave 5 to 6
levels and -211.9 ps and was stopped. A first form of F, with a fixed reach,
never closed in on one buffer and was stopped.

The reverse hash moves by up to 100 ps between trials, and the placement
without any fan-out tree at the same seed gave -185.8 ps there and -456.3 ps
in the bucket scan. Its worst path is 20 gates of the lane test after the
``level`` register, where no repair has yet sized a cell, and the second
placement moves it. The point query's worst path is the minimum pair select.

H is the committed flow (``PLANNED_FANOUT`` and ``REPAIR_CONSTANT_NETS`` in
the derivative's settings). Its 41 trees hold 1,190 buffers, against 410 of
the slew repair's on the same nets in run 40.

The constant test pins
----------------------

The limit repairs of every stage now free ``scan_en`` and ``test_mode`` in
the functional mode while they run. The first global route of run 44
showed what that reaches: the ``test_mode`` port net at 200.7 ps and its
three leaves at 207.8 ps, and the clock gates' scan enable branch at up to
515.4 ps, none of which a repair had seen before. The routing stage's slew
repair mended all of them (33 cells), and on the router's extraction the
stage ends with::

   route: pins over the limits with the test pins free: 0 slew, 0 capacitance, 0 fanout

The inverter ``_080604_`` of run 39 now drives one gate and a repair buffer,
and the derivative's ECO list is empty.

The head
--------

Both settings are the derivative's alone. With them off, the head's placed
DEF is byte-identical to release 2.1's (run 33). With ``REPAIR_CONSTANT_NETS``
on, the head's placement gained two cells, so it stays off there until the
head is laid out again.

Run 44, the closing layout
--------------------------

Run 44 is trial H taken through the clock tree, routing, ECO and final
stages at commit ``8307a4b``, which only adds the routing stage's count with
the test pins free and a class name to the buffer report: the final DEF of
trial H and of run 44 are equal byte for byte, and so were two rebuilds in
between. The clock tree stage met every class (worst +9.1 ps, the bucket
scan's subtraction after the row SRAMs), and routing ended with no overflow,
0 router violations and +29.5 ps of setup and +8.1 ps of hold on the
router's extraction.

Sign-off ran every check (``signoff run -j 8 signoff/sketch_engine_r8.toml
--record``, 66 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      22 of 23 items passed
           fail pending/*: nothing fails under the pending row sketch_engine_r8:gatesim: remove the row
   FAIL  goals        5 of 6 items passed
           fail pending/*: nothing fails under the pending row sketch_engine_r8:goals: remove the row
   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.built: there is no file build/r8/handoff/sketch_engine.lef
   SIGNOFF FAIL sketch_engine_r8 (not signed off): 26 passed; failed: gatesim, rebuilt, goals;
     not applicable: frozen, antenna, levels, faults, record

The two pending rows were removed, since nothing failed under them. The
rebuilt check ran before ``make handoff-r8`` had written the views of this
layout. Once the manifest had compared the shift models with this sign-off
and ``make views-r8`` had copied them, ``signoff run --only rebuilt,lock``
passed 10 of 10, and the views were committed with the record
(``7dbcf62``). The LEF did not change against run 40's, so the pins stand
where they stood.

=================================================  =============  =============
Figure (sign-off)                                  Run 40         Run 44
=================================================  =============  =============
setup slack, SS, func                              +25.1 ps       +41.1 ps
hold slack, FF (SS, TT)                            +6.3 ps        +6.6 ps (+29.4, +15.6)
shift setup slack, SS                              +4,642.5 ps    +4,588.7 ps
port-register skew                                 12.6 ps        11.3 ps
pins over the slew limit                           0 (after ECO)  0 (no ECO)
static IR drop, VDD                                0.61%          0.61%
power in the workload run                          92.7 mW        92.5 mW
placed cells without taps                          74,759         76,193
cell area                                          11,765 um2     12,062 um2
wire length                                        508,271 um     530,795 um
die area, height over width                        70,124 um2     70,124 um2, 0.669
=================================================  =============  =============

The worst setup path is ``rpt_ready`` to the report queue, and the worst
hold path ``hdr_key[9]`` to its port register at FF. The own checks of
``make signoff-r8``, run one by one on the same layout, all passed:

* clock slew at every tree pin: 49.3 ps at ``sram_clock_buffer_5/Y`` at SS,
  35.8 ps at TT and 33.5 ps at FF, the same in both modes;
* trunk layers (9,918 um, all on M6 and M7), SLVT 4.2% of 76,193
  instances, utilization 52.3%;
* the floorplan and chain check (16 chains of 534 to 1,066 flops, 15,992
  scan flops);
* the four-state reset simulation (``XPROP PASS``), the scan shift
  simulation (``SCAN PASS``) and the counter saturation bench on the final
  netlist from X (``SATURATION PASS``).

The floorplan check still fails release 2.1's layout at eight rows, on the
core, the die and the row count.

Not run: the gate-level saturation bench from all ones and from random
starts, and the saturation bench on the synthesized netlist.

Run 45, the release run
-----------------------

Run 45 is ``make release-r8 SIGNOFF_CORES=8`` in a clean clone of commit
``7dbcf62`` with an empty build folder, 128 minutes on 15 cores. It built the
derivative from synthesis to GDS, wrote and checked the hand-off views, ran
sign-off with the release bars, the own checks and the manifest:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sketch_engine_r8: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are run 44's, and so is the final DEF (SHA-256 ``f1f19ff7``),
byte for byte. The own checks gave ``XPROP PASS``, ``SCAN PASS``, the floorplan
and chain check all passed, and every clock slew, trunk, SLVT and utilization
check passed with run 44's figures. The manifest reads "sign-off PASS on this
GDS" and "shift models against sign-off pass", at a clean tree.

In the same clone, ``make final`` built the head: its synthesized netlist
(``5debf1c5``), placed DEF and final DEF (``76e051c6``) are those of release
2.1's run 33 byte for byte.

``make ci`` passed on a clean clone of ``2c2f456`` with an empty home in 18
minutes 9 seconds, while run 45 used 8 of the cores.

The counter saturation bench on the final netlist was not part of the
release run. It passed on run 44's netlist, which run 45 repeats.
