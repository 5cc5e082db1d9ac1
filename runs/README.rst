Runs
====

Each row is one run of the flow that decided something. The records beside
this table give the reports, the cause and what followed. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the grade applied; hold is the worse of SS and
FF. Runs before routing use the placer's wire estimates, so their figures are
estimates. Runs 8 to 10, 20, 29 and 38 give the router's extraction after
detailed routing, and runs 11 to 19, 21 to 24, 28, 30 to 33, 37 and 40
sign-off's, as do runs 44, 45, 47, 51 and 52; run 50 gives the router's. Runs 34 to 45 are of the eight-row derivative at 1000 ps, and runs 46 and 47 of both configurations. Cell area is the standard-cell area without
macros, taps included in runs 2, 4 and 5 and left out in the others. Runs 12
to 14 built the same layout byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 9 9 9 8 12

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - first full RTL
     - synthesis
     - +41.2
     - 0
     - +5.5
     -
     -
     - 6,958
   * - 2
     - first full RTL
     - placement
     - -10.6
     - -26.3
     -
     - 62 edges
     -
     - 9,073
   * - 3
     - first full RTL
     - sign-off, subset
     - +38.5
     - 0
     - +8.0
     - 0
     - 730
     - 9,611
   * - 4
     - review fixes
     - placement
     - -60.2
     - -1,639.5
     -
     - 0
     -
     - 9,154
   * - 5
     - point query registered
     - routing
     - +42.9
     - 0
     - +8.4
     - 0
     - 14
     - 10,126
   * - 6
     - review fixes
     - sign-off DRC, grid, IR
     -
     -
     -
     - 0
     - 0
     -
   * - 7
     - frozen RTL
     - full sign-off
     - +51.5
     - 0
     - +8.2
     - 0
     - 0
     - 10,348
   * - 8
     - frozen outline, spare cells
     - routing
     - +33.6
     - 0
     - +9.8
     - 0
     - 0
     - -
   * - 9
     - chains by clock leaf
     - GDS
     - +20.0
     - 0
     - +9.7
     - 0
     - 0
     - 9,517
   * - 10
     - planned scan_en tree (not kept)
     - routing
     - +29.1
     - 0
     - +9.1
     - 0
     - -
     - 9,479
   * - 11
     - ECO stage, spare inverter pair
     - sign-off, subset
     - +47.8
     - 0
     - +9.7
     - 0
     - 0
     - -
   * - 12
     - closing layout
     - full sign-off
     - +47.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,522
   * - 13
     - closing layout
     - recorded sign-off
     - +47.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,522
   * - 14
     - closing layout
     - release
     - +47.8
     - 0
     - +9.7
     - 0
     - 0
     - 9,522
   * - 15
     - 1.1 RTL, product grade
     - head, full sign-off
     - +67.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,822
   * - 16
     - 1.1 RTL, product grade
     - head, recorded sign-off
     - +67.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,822
   * - 17
     - 1.0 layout, metal-only change
     - release 1.1, recorded sign-off
     - +45.6
     - 0
     - +9.7
     - 0
     - 0
     - 9,522
   * - 18
     - 1.0 layout, metal-only change
     - release 1.1, release run
     - +45.6
     - 0
     - +9.7
     - 0
     - 0
     - 9,522
   * - 19
     - 1.1 RTL, product grade
     - head, repeated root nets, recorded sign-off
     - +58.1
     - 0
     - +8.6
     - 0
     - 0
     - 9,836
   * - 20
     - 1.1 RTL at 833 ps
     - placement, clock tree and routing stages
     - +11.0
     - 0
     - -2.6
     - 0
     - 0
     - 9,785
   * - 21
     - 1.1 RTL at 833 ps
     - head, full sign-off
     - +10.5
     - 0
     - -3.4
     - 0
     - 0
     - 9,785
   * - 22
     - 1.1 RTL, product grade
     - hand-off views of run 19
     - +58.1
     - 0
     - +8.6
     - 0
     - 0
     - 9,836
   * - 23
     - 1.1 RTL at 833 ps
     - head with the ECO, recorded sign-off from a clean clone
     - +0.2
     - 0
     - +3.3
     - 0
     - 0
     - 9,785
   * - 24
     - 1.1 RTL at 833 ps
     - head, release run from a clean clone
     - +0.2
     - 0
     - +3.3
     - 0
     - 0
     - 9,785
   * - 28
     - 1.1 RTL at 833 ps
     - head, release run from a clean clone, spacing run timed by the ring
     - +0.2
     - 0
     - +3.3
     - 0
     - 0
     - 9,785
   * - 29
     - 1.1 RTL at 833 ps
     - routing, seven flow configurations on three placements each (cause
       trace)
     - -6.1 to +18.4
     - 0 to -11.5
     - -15.4 to +7.3
     - 0
     - 0
     -
   * - 30
     - 1.1 RTL at 833 ps
     - sign-off slack and electrical on three layouts of run 29
     - +5.9 to +9.2
     - 0
     - -11.3 to -6.8
     - 0
     -
     -
   * - 31
     - 1.1 RTL at 833 ps
     - head, release 2.1 flow, sign-off slack and electrical
     - +10.7
     - 0
     - +3.4
     - 0
     - 0
     - 9,427
   * - 32
     - 1.1 RTL at 833 ps
     - head, recorded sign-off of release 2.1
     - +10.7
     - 0
     - +3.4
     - 0
     - 0
     - 9,427
   * - 33
     - 1.1 RTL at 833 ps
     - head, release 2.1 run from a clean clone
     - +10.7
     - 0
     - +3.4
     - 0
     - 0
     - 9,427

   * - 34
     - 2.1 RTL, eight rows
     - bench at seeds 1 to 8, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - 35
     - 2.1 RTL, eight rows
     - synthesis, cells by unit
     -
     -
     -
     -
     -
     - 8,928
   * - 36
     - 2.1 RTL, eight rows
     - placement on the estimated outline
     - -402.1
     - -21,245.4
     -
     - 3 tracks
     -
     - 11,031
   * - 37
     - 2.1 RTL, eight rows
     - first full pass, sign-off without the bench
     - +36.7
     - 0
     - +7.8
     - 0
     - 0
     - 11,866
   * - 38
     - 2.1 RTL, eight rows
     - routing on the fixed outline
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 11,682
   * - 39
     - 2.1 RTL, eight rows
     - fixed outline, bounded clock tree, sign-off stopped
     -
     -
     -
     - 0
     - 0
     - 11,765
   * - 40
     - 2.1 RTL, eight rows
     - run 39 after its ECO, sign-off without the bench
     - +25.1
     - 0
     - +6.3
     - 0
     - 0
     - 11,765
   * - 41
     - 2.1 RTL, eight rows and six
     - bench at seeds 1 to 8 in three configurations
     -
     -
     -
     -
     -
     -
   * - 42
     - 2.1 RTL, eight rows and six
     - coverage and mutants of both configurations, make ci
     -
     -
     -
     -
     -
     -
   * - 43
     - 2.1 RTL, eight rows
     - placement trials A to H, C, E, F and H routed
     - -186.7 (H)
     -
     -
     - 0
     -
     -
   * - 44
     - 2.1 RTL, eight rows
     - sign-off, closing layout of release 3.0
     - +41.1
     - 0
     - +6.6
     - 0
     - 0
     - 12,062
   * - 45
     - 2.1 RTL, eight rows
     - release run of release 3.0, clean clone
     - +41.1
     - 0
     - +6.6
     - 0
     - 0
     - 12,062
   * - 46
     - 2.1 and 3.1 RTL, both configurations
     - placement and routing at seeds 1 to 3, old and new RTL
     - see record
     -
     -
     - 0
     -
     -
   * - 47
     - 3.1 RTL, six rows at 833 ps
     - closing layout and sign-off of release 3.1
     - +1.3
     - 0
     - +6.1
     - 0
     - 0
     - 9,375
   * - 47
     - 3.1 RTL, eight rows at 1000 ps
     - closing layout and sign-off of release 3.1
     - +42.0
     - 0
     - +7.9
     - 0
     - 0
     - 12,004
   * - 49
     - 3.1 RTL without the point query's differences
     - placement at seeds 1 to 3, both configurations
     - see record
     -
     -
     -
     -
     -
   * - 50
     - head after 3.1, six rows at 833 ps
     - routing, before and after synthesis timed the port budgets from
       the registers' edge
     - -16.6, then +3.9
     - -54.5, then 0
     - +1.6, then +6.0
     - 0
     - 0
     -
   * - 51
     - head after 3.1, six rows at 833 ps
     - closing layout and sign-off
     - +6.1
     - 0
     - +7.1
     - 0
     - 0
     - 9,360
   * - 51
     - head after 3.1, eight rows at 1000 ps
     - closing layout and sign-off
     - +32.1
     - 0
     - +8.6
     - 0
     - 0
     - 11,800
   * - 52
     - head after 3.1, six rows at 833 ps
     - ``make signoff`` from a clean clone, SIGNOFF PASS
     - +6.1
     - 0
     - +7.1
     - 0
     - 0
     - 9,360

The records are:

* `Run 1, first synthesis and the row count <01_first_synthesis.rst>`_
* `Run 2, first placement <02_first_placement.rst>`_
* `Run 3, first pass to GDS and sign-off <03_first_pass.rst>`_
* `Runs 4 and 5, the point query path <04_point_query.rst>`_
* `Run 6, power grid via stacks <05_grid_vias.rst>`_
* `Run 7, first full sign-off <06_first_signoff.rst>`_
* `Run 8, frozen outline and spare cells <07_frozen_outline.rst>`_
* `Run 9, scan chains by clock leaf <08_scan_by_leaf.rst>`_
* `Run 10, repair buffers at their cause <09_repair_buffers.rst>`_
* `Run 11, the ECO stage <10_eco_stage.rst>`_
* `Runs 12 to 14, closing sign-off and release <11_closing_signoff.rst>`_
* `Runs 15 to 19, the head's flow and release 1.1 <12_release_1_1.rst>`_
* `Run 22, timing models against the block and sign-off <13_timing_models.rst>`_
* `Runs 20, 21, 23 and 24, the 1.2 GHz grade <14_grade_1_2ghz.rst>`_
* `Runs 25 to 28, the spacing run timed by the ring clock, and release 2.0 <15_ring_timed_bench.rst>`_
* `Run 29, repair cells at their cause <16_repair_causes.rst>`_
* `Runs 30 to 33, release 2.1 <17_release_2_1.rst>`_
* `Run 34, the bench at eight rows <18_eight_row_bench.rst>`_
* `Run 35, synthesis at eight rows by unit <19_eight_row_synthesis.rst>`_
* `Runs 36 to 40, the eight-row layout and its outline <20_eight_row_layout.rst>`_
* `Runs 41 and 42, the overrun run and row 4's entry 15 at eight rows <21_overrun_and_mutant.rst>`_
* `Runs 43 to 45, the threshold's fan-out and the closing layout of release 3.0 <22_threshold_fanout.rst>`_
* `Runs 46 to 49, the long paths in the RTL and the closing layouts of release 3.1 <23_release_3_1.rst>`_
* `Runs 50 to 52, the head's closing layouts after release 3.1 <24_head_closing.rst>`_
