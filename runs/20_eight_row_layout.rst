Runs 36 to 40, the eight-row layout and its outline
===================================================

The eight-row derivative (``SKETCH_ROWS`` 8, 1000 ps) was laid out on the
wide plan of the specification's Eight-row derivative section: four columns
of two row memories in two pairs, each pair facing its own channel of four
row units, the list memory in a decode strip between the pairs and the
report memory in the east strip under the keep-out. Every stage ran with
``make NAME-r8`` in build/r8 on 4 threads (8 for routing). Run 36 is the
first placement and global route on the plan's estimate of 320.0 x 207.0 um,
run 37 the same layout taken to GDS and signed off, run 38 a second layout
on the outline that run 37 fixed, through routing, and runs 39 and 40 the
layout of the committed flow on that outline, before and after its ECO.

The floorplan at placement
--------------------------

The strips came out at 26.2 um (west), 30.3 um (each channel), 51.1 um
(decode) and 49.1 um (east), from their least widths and the shares of the
floorplan script. Run 36 placed 68,316 cells without taps at 53.0% of the
core. The placer left the west strip and the east strip nearly empty, as it
leaves the head's west strip, and put the front end, the epoch control and
the configuration between the pairs, beside the decode logic
(``scripts/strip_density.py``, cell area over the free area of each slice):

==================  ==========  ===========  ========
Slice               Width (um)  Cells (um2)  Density
==================  ==========  ===========  ========
west strip          26.2        13           0.2%
first channel       30.3        2,382        38.0%
second column       33.2        439          33.8%
decode strip        51.2        4,682        47.3%
third column        33.2        468          36.0%
second channel      30.3        2,506        40.0%
east strip          49.1        196          2.1%
==================  ==========  ===========  ========

The columns of the two inner memories carry cells in the bands above and
below the macros, mostly the reverse hash along the south edge. Global
routing at placement ended with 3 tracks of overflow on 3 gcell edges, and
the routing stage's global route with none.

Timing at placement is taken before any setup repair, with ideal clocks, as
in run 20 (``make endpoints-r8``, SS, grade, OCV and uncertainty):

=================  =========  ==============  =================================================
Class              Endpoints  Worst (ps)      Worst path
=================  =========  ==============  =================================================
bucket scan        44         -402.1          ``u_epoch_control.threshold[5]`` to
                                              ``u_bucket_scan.record_valid``
other              14         -280.5          ``threshold[1]`` to
                                              ``u_point_query.threshold_minus_one[17]``
reverse hash       314        -127.7          ``level[3]`` to ``bitmap[55]``
point query        14         -73.4           ``pair_prior[6]`` to ``change[14]``
=================  =========  ==============  =================================================

The two worst classes are the threshold's fan-out. Each threshold bit feeds
the 32 heavy tests of the bucket scan and the point query, which the placer
spread over 150 um between the pairs, and the slew repair strung five
buffers in series on each bit (400 ps before the compare chain). The clock
tree stage's setup repair sized those strings and every other class, with no
buffering, from -433 ps to +8.8 ps in one pass. Timed again on its database
with propagated clocks (``ENDPOINT_STAGE=cts``), no class was under +4.8 ps:

=================  ==============  ===================================================
Class              Worst (ps)      Worst path
=================  ==============  ===================================================
bucket scan        +4.8            ``u_row[2].u_update.result_q[1]`` to
                                   ``u_bucket_scan.diff[187]``
reverse hash       +27.8           ``level[0]`` to ``row_test[4].cur_mask[13]``
epoch control      +31.8           ``headers_dropped_count[0]`` to ``[31]``
point query        +32.8           ``row_prior[101]`` to ``pair_prior[20]``
key mix and unmix  +37.3           ``stage1_carry[0]`` to ``stage2_key[31]``
=================  ==============  ===================================================

The broadcast to the second pair, the R2 loop, the SRAM reads and the ports
had more than 50 ps. So no long path called for a change of floorplan or
RTL, and the middle strip stands. The alternative with the decode side in the
east strip was not tried, because the figures above do not refute the plan.
The placement-stage figures stay over 5% of the period before repair, and
that is listed as open.

First full pass
---------------

Run 37 took the same layout through the clock trees (scan chains stitched,
1,051 tree cells, SRAM clocks tapped 24 to 55 ps ahead of the register
mean), routing (no overflow, 0 router violations) and the final stage to
GDS. The router's extraction read +30.7 ps of setup and +9.3 ps of hold.
The M6 wiring over the columns stayed far below the 15.6 tracks a um that
the plan counted on (``scripts/column_crossings.py``):

=============  ===========  ============  ================
Column         Nets across  Per um        M6 used there
=============  ===========  ============  ================
rows 0 and 1   44           0.26          2%
rows 2 and 3   250          1.49          10%
rows 4 and 5   236          1.40          10%
rows 6 and 7   82           0.49          3%
=============  ===========  ============  ================

The layout placed 75,355 cells without taps (62,521 synthesized, 4,062
repair of limits, 3,909 hold cells, 2,445 setup repair and rebuilt cells,
1,051 clock tree cells, 729 cells of planned trees, 603 spare cells and 45
port buffers), on 11,866 um2, at 54.1% of the estimated core.

Sign-off was run at commit ``59ea7a8`` with every check but the bench's four
(``signoff run -j 8 signoff/sketch_engine_r8.toml --only ... --record``),
because the locked bench's overrun run does not end at eight rows (run 34).
An earlier run of the whole command on the same layout was stopped after
the bench's runs of that test had spun for 50 minutes in the coverage and
mutant checks. The run that finished:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst _081150_/B2 0.1406 ns (at most 0.12), _081083_/B1 0.1395 ns (at most 0.12)
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.committed: there is no file views/r8/sketch_engine.lef
   ERROR goals        0 of 1 items passed
           error bench_headers_per_kcycle: this run measured no figure bench_headers_per_kcycle
   SIGNOFF FAIL sketch_engine_r8 (not signed off): 22 passed; failed: electrical, rebuilt, goals;
     not applicable: frozen, antenna, levels, faults, record; not run: bench, coverage, mutants, gatesim

=================================================  ======================
Figure (sign-off, run 37)                          Value
=================================================  ======================
setup slack, SS, func                              +36.7 ps
hold slack, FF (SS +29.1, TT +16.2), both modes    +7.8 ps
shift setup slack, SS                              +4,647.1 ps
port-register skew                                 29.5 ps (limit 30)
clock slew at typical                              29.4 ps
static IR drop                                     0.63% (4.4 mV)
power in the workload run                          92.8 mW
DRC, LVS, routing, equivalence, crossings, rtl     pass
=================================================  ======================

The worst setup path is the 32-bit ``headers_dropped_count`` increment, and
the worst hold path the row 2 hash's ``out_valid`` into its memory. The
three slew misses lie on the long nets behind ``_081150_`` and
``_081083_``, which the routing stage's slew repair left. The bench's
workload run measured 500.4 headers per 1,000 cycles at eight rows in the
separate bench run at the same commit, so only this run's omission of the
bench left the goal unjudged.

The own checks of ``make signoff`` on run 37's layout:

* the clock slew check failed at 87.0 ps on ``clkbuf_2_0_0_clk/A`` at SS,
  the input of a second-level tree buffer about 130 um from its driver
  across the wide outline, and on one pin at TT and FF;
* trunk layers passed (339 trunk nets, 9,589 um, all on M6 and M7), the SLVT
  share was 3.4% of 75,355 instances, utilization 54.1%;
* the floorplan check failed on utilization, 54.1% of the estimated core
  against the band of 50 to 54% that the estimate's table sets, and passed
  every other rule, the 16 chains included;
* the four-state reset simulation (``XPROP PASS``) and the scan shift
  simulation through all 16 chains (``SCAN PASS``) passed.

The outline
-----------

At 52% and 1.5:1, run 37's routed area (11,866 um2 of cells with spares,
267 um2 of taps and 23,749 um2 of macros) gives a core of 321.7 x 214.5 um,
321.678 x 214.38 um on the site grid, and a die of 323.838 x 216.54 um
(70,124 um2, height over width 0.669). The specification's eight-row table
holds it, and the floorplan reads the core from its own table. The floorplan
check fails release 2.1's floorplan at eight rows on the core, the die and
the row count, and passes release 2.1's routed layout at six rows.

Run 38 took the fixed outline through routing with the flow of run 37. The
strips widened to 26.7, 30.8, 51.2, 30.8 and 49.1 um, and the decode strip
held 46.4% of its free area:

=======================================  ==========  ==========
Figure                                   Run 37      Run 38
=======================================  ==========  ==========
core (um)                                320.0 x     321.7 x
                                         207.1       214.4
placement, worst setup before repair     -402.1 ps   -456.9 ps
clock tree stage, worst class            +4.8 ps     +33.4 ps
overflow after global routing            0           0
router violations                        0           0
setup, router's extraction               +30.7 ps    +29.8 ps
hold, router's extraction                +9.3 ps     +8.0 ps
cell area with spares                    11,866 um2  11,682 um2
routed utilization                       54.1%       51.8%
=======================================  ==========  ==========

Run 38 passed the floorplan check on its routed layout, with its
utilization inside the 50 to 54% band that the table sets, and its 16 chains
(14 on ``clk`` of about 1,066 flops and 2 on ``ring_clk`` of 534).

The clock slew of the wide outline
----------------------------------

Run 38's tree, timed on the router's extraction, was worst at 60.5 ps on an
SRAM tap's input, and run 37's second-level net had reached 87.0 ps on
sign-off's. The tree builder bounds the distance between the cells of the
tree when it is given one, and the flow now gives it 80 um on the
derivative (``CTS_BUFFER_DISTANCE``), while the head builds its tree as
before. On run 38's placement the bounded tree had 1,190 cells, a mean
insertion delay of 377 ps (337 before) and a worst slew of 52.5 ps at SS on
the router's extraction, and the layout routed at +17.5 ps of setup and
+4.5 ps of hold with no pin over a limit.

The layout on the fixed outline
-------------------------------

Run 39 is the committed flow (commit ``2a267db``) from synthesis to GDS on
the fixed outline, with the bounded tree. Sign-off, run as in run 37,
failed one group: 3 pins at 263.8 ps of slew at SS, all on one net. An
``INVx1`` (``_080604_``) behind the ``test_mode`` tree drives the inverted
``test_mode`` 112 um north to two gates of the reset bypass. ``test_mode``
is held constant in both modes, so the flow's repairs never time that net
(the ECO stage reads its setup and hold as infinite), while sign-off judges
its slew. Run 37 had the same net at 140.6 ps. The run was stopped in its
routing check once the ECO below replaced its layout, so it left no report.

The ECO stage of the derivative (flow/eco_changes_r8.txt, commit
``2397020``) now sizes that inverter to ``INVx6``. It moved by 0.65 um, two
nets were routed again with 0 router violations, and the stage found no pin
over a limit before or after. Run 40 is that layout, signed off as run 37
was, with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row sketch_engine_r8:electrical: remove the row
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  rebuilt      0 of 1 items passed
   OPEN  goals        0 of 1 items passed
   SIGNOFF FAIL sketch_engine_r8 (not signed off): 22 passed; failed: electrical; open: rebuilt, goals;
     not applicable: frozen, antenna, levels, faults, record; not run: bench, coverage, mutants, gatesim

The only failure was the pending row of the slew miss, which the run had
mended, and the row was removed. The hand-off views of run 40 passed every
check of ``make handoff-r8``, and the shift models agreed with sign-off's
scan port figures (``make manifest-r8``). They are committed in views/r8. A
run of ``--only rebuilt,electrical`` on the same layout after that passed
electrical (13 of 13) and all 10 items of rebuilt that compare views, and
failed only on the rebuilt row of signoff/pending, which was then removed.

==================================================  ==========  ==========
Figure (sign-off)                                   Run 37      Run 40
==================================================  ==========  ==========
die (um)                                            322.2 x     323.8 x
                                                    209.3       216.5
setup slack, SS, func                               +36.7 ps    +25.1 ps
hold slack, FF, both modes                          +7.8 ps     +6.3 ps
shift setup slack, SS                               +4,647.1    +4,642.5
port-register skew                                  29.5 ps     12.6 ps
clock insertion delay, mean                         331 ps      378 ps
static IR drop                                      0.63%       0.61%
power in the workload run                           92.8 mW     92.7 mW
placed cells without taps                           75,355      74,759
cell area with spares                               11,866 um2  11,765 um2
routed utilization (own check)                      54.1%       51.9%
hold cells                                          3,909       2,885
clock slew, worst tree pin at SS (own check)        87.0 ps     under 60
==================================================  ==========  ==========

The worst setup path of run 40 is the point query's pair minimum
(``row_last[60]`` to ``pair_last[0]``), and the worst hold path the scan input
``scan_in[8]`` into its chain's first flop at FF. Every own check of
``make signoff`` passed on run 40's layout: clock
slew at every tree pin at SS, TT and FF in both modes, trunk layers (286
trunk nets, 10,623 um, all on M6 and M7), SLVT at 3.3% of 74,759 instances,
utilization 51.9%, the floorplan check with its 16 chains, the four-state
reset simulation and the scan shift simulation through all 16 chains.
The bounded tree took fewer hold cells (2,885 against 3,909) and a lower
port skew, for 47 ps more insertion delay.

The counter saturation bench ran on run 40's final netlist from an unknown
start (``make saturation-gates-r8``, 6.6 million cycles, ``ROWS 8``) and
ended in ``SATURATION PASS`` with its four reports as the scenario expects.
The synthesized netlist and the other starts were not run.

The head's final DEF, built from the same commit, is byte for byte that of
release 2.1 (run 33), so the derivative's floorplan, tree and ECO settings
leave the head as it was.

Not run
-------

* The bench, coverage, mutants and gate-level runs of sign-off on these
  layouts, because the overrun run does not end at eight rows. The bench
  alone at commit ``59ea7a8`` passed its other 14 runs.
* The hand-off views of run 37 were built and checked by ``make
  handoff-r8`` but not committed, since that layout is not on the fixed
  outline.
* The decode side in the east strip, the plan's one alternative.
