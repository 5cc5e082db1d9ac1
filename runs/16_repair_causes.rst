Run 29, repair cells at their cause
===================================

Release 2.0 placed 66,079 cells without taps at 833 ps, 12,719 of them
repair and rebuilt cells against 6,484 in release 1.0. This run traces those
cells to what the repair worked on, and changes the flow where the cause lies.
Every configuration was taken through routing on three placements, drawn by
the placer's seed 1, 2 and 3 (``PLACE_SEED``) from the same netlist and
floorplan, on 4 threads. Cells are counted on the routed layout by
``scripts/buffer_report.py``, without taps. Its totals include the eight
SRAM macros, so they are 8 above sign-off's count of placed cells, and its
synthesized cells include the macros too. Causes are named by
``make causes`` (``scripts/repair_causes.tcl`` and
``scripts/repair_classes.py``), which traces each repair cell to the driver
that its buffering starts from and times that root on the router's
extraction in the functional mode at SS. Excerpts of the repair's own log
are kept with the tools.

The spread
----------

On the release 2.0 flow the three placements routed 66,051, 67,617 and
66,193 cells. Setup repair at the clock tree stage added 6,778 to 7,208
cells in all three, so the flat count of about 7,800 setup buffers is not a
draw of the spread. Hold cells spread widely, from 2,522 to 3,705, and follow
the clock tree: the draw whose tree had 594 cells had the fewest hold cells in
every configuration, those with 920 and 928 the most.

What the repair works on
------------------------

The release 2.0 flow freed ``scan_en`` and ``test_mode`` in the functional
constraints before setup repair, so that hold repair would see the shift
paths. With ``test_mode`` free, ``rst_n`` reaches every core register through
the reset bypass, and the functional constraints bound that path to one core
period from an input delay of the mean clock arrival, which left about 380 ps
for it. No mode asks for this. The shift mode times the same path at 10 ns,
and the functional mode holds ``test_mode`` low. It was the worst path of the
clock tree stage's repair, which began at -594.2 ps, and it was still the
worst path when the repair ended (``rst_n`` to
``u_reverse_hash.row_test[3].field0[4]``, -68.9 ps).

Timing both modes as two scenes, with the case analysis of each (the
configuration below called scenes), took that path away. The repair then
began at -292.6 ps with 1,594 failing ends, and sizing alone left 158 ends
within 50.6 ps. Its buffering pass then inserted 7,035 buffers and removed
580, and the failing ends fell only from 158 to 84. The repair sizes and
buffers every net for slack and area before routing, whichever ends fail, and
keeps a margin of its own beyond the target. With buffering off
(``repair_timing -skip_buffering``) the same repair ended with every end met
at +6.2 ps after inserting 2,159 buffers and removing 524.

On the routed layouts the setup buffers of the release 2.0 flow sit on roots
with ample slack. In the released layout, timed on the router's extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 12 14

   * - Path class of the root
     - Release 2.0 setup cells
     - Worst root slack (ps)
     - Median root slack (ps)
     - Planned flow, seed 3
     - Median root slack (ps)
   * - bucket scan
     - 1,477
     - +17.1
     - +159.0
     - 453
     - +156.5
   * - other (SRAM write data, status)
     - 1,393
     - +69.5
     - +397.8
     - 343
     - +352.5
   * - reverse hash
     - 1,236
     - +29.2
     - +134.6
     - 310
     - +94.9
   * - R2 loop
     - 1,092
     - +53.7
     - +275.6
     - 269
     - +147.4
   * - key mix and unmix
     - 857
     - +46.3
     - +105.4
     - 88
     - +102.5
   * - ``scan_en``
     - 530
     - untimed
     -
     - 15
     -
   * - core reset net
     - 229
     - +270.0
     - +522.9
     - 4
     - +289.1
   * - all other classes
     - 1,022
     -
     -
     - 429
     -
   * - total
     - 7,836
     -
     -
     - 1,911
     -

The planned flow's column is the layout ``h5`` of the table below, seed 3.

Each lead of the plan, ruled in or out:

Core reset net
   Ruled in as a cause of its own buffering, not of the count. In the
   release 2.0 layout 229 setup and 72 limit buffers lie on the core reset
   net (the last synchronizer stage through the bypass and its buffers and
   inverters), whose worst functional path keeps +270 ps at the router's
   extraction. They were placed for the ``rst_n`` bypass path above. Under
   the two scenes the net kept 31 setup cells (seed 2). The 724 buffers of
   the draft were counted over the whole fan-out of ``rst_n``, data gates
   included.
High-fanout nets of run 20's classes
   Ruled out as a cause of their own. The reverse hash has 13 roots with 16
   or more repair cells each, and 1,236 setup cells in all, but every class
   has setup cells on roots with a median of 100 to 400 ps of slack.
Setup repair on placement estimates that routing repairs again
   Ruled in for the routing stage's own repair with its default options. On
   the planned trees' placements it buffered 1,066 nets for ends that missed
   by a few ps. With ``-few_cells`` it changes only the cells of failing
   paths.
The repair's own margin and scope
   Ruled in, and the main cause: the clock tree stage's buffering pass.

The classes of the released layout were also timed without the removed
buffers. The planned flow's layout of seed 2, extracted as sign-off extracts
(``flow/parasitics.tcl``), met setup in every class at SS: report SRAM enable
+8.0 ps, header ports +10.2 ps, ``rpt_ready`` to the report queue +18.3 ps,
bucket scan +23.2 ps, reverse hash +39.3 ps, R2 loop and epoch control
+41.1 ps, point query +43.9 ps, key mix +55.7 ps.

Counts over the placements
--------------------------

Cells without taps on the routed layout. Each configuration adds its change
to the one above it.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 10

   * - Configuration
     - Seed 1
     - Seed 2
     - Seed 3
     - Mean
   * - Release 2.0 flow
     - 66,051
     - 67,617
     - 66,193
     - 66,620
   * - Functional and shift modes as scenes
     - 65,332
     - 66,845
     - 66,023
     - 66,067
   * - No buffering in the clock tree stage's setup repair
     - 60,956
     - 63,015
     - 61,789
     - 61,920
   * - Planned trees of ``scan_en`` and the core reset net
     - 62,076
     - 61,767
     - 62,311
     - 62,051
   * - Routing stage's repair on failing paths, repair on extraction
     - 61,201
     - 60,889
     - 61,275
     - 61,122
   * - Reset tree leaves of 80 um, hold margin 5 ps (``h5``)
     - 61,106
     - 61,149
     - 60,325
     - 60,860
   * - Clock gates' SE behind a buffer of their own (``f``)
     - 61,394
     - 61,250
     - 60,763
     - 61,136
   * - Planned tree of ``test_mode``
     - 60,728
     - 60,996
     - 61,046
     - 60,923
   * - Target density 0.55, not kept
     - 60,195
     - 59,476
     - 60,003
     - 59,891
   * - Target density 0.65 (the flow)
     - 59,203
     - 60,163
     - 59,999
     - 59,788

By origin, mean of the three placements:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Cells
     - Release 2.0 flow
     - Scenes
     - No buffering
     - ``h5``
   * - synthesized
     - 49,403
     - 49,140
     - 49,250
     - 49,356
   * - setup repair
     - 7,667
     - 7,308
     - 2,518
     - 2,180
   * - rebuilt by setup repair
     - 285
     - 724
     - 693
     - 519
   * - repair of limits
     - 4,662
     - 4,708
     - 4,872
     - 3,898
   * - hold
     - 3,132
     - 2,715
     - 3,116
     - 2,608
   * - clock trees
     - 814
     - 814
     - 814
     - 881
   * - planned trees
     - 0
     - 0
     - 0
     - 762

On the router's extraction every layout of the table but one met setup at
SS (the release 2.0 flow on seed 1 read -6.1 ps), and every one but that
one missed hold at FF by 0.7 to 15.2 ps, mostly at the report SRAM's
``ce_in``, whose window is the subject of run 30.

The last step follows the cause that run 10 found for the slew repair at
placement: data nets come out half as long again as synthesis expects,
because the cells fill a sixth of the core. Placing at a target density of
0.65 in place of 0.45 cut the slew repair buffers from 3,957 to 3,033 on
average, and the routed count by about 1,100. Hold cells rose in two of the
three draws (3,540 and 3,401 against 2,527 and 2,698 at 0.45 on the same
seeds), and no draw overflowed.

The planned trees did not lower the count. The ``scan_en`` tree takes 699
buffers for 12,864 SE pins (leaves of up to 32 pins within 40 um), against
about 1,450 that repair put there, but the setup and hold repairs of the
changed placements added about as many cells elsewhere. They are kept
because the trees no longer depend on the repair, and because the core reset
net's buffering is now designed.

Not checked in this run
-----------------------

* Sign-off was run only on the layouts of run 30. The slacks above are the
  router's.
* Each cause was judged by class over the layouts, not buffer by buffer. No
  buffer was taken out of a routed layout and timed on its own.
* The spread of the clock tree's cell count (594 to 928 on one netlist) was
  not traced.
