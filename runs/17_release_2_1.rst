Runs 30 to 33, release 2.1
==========================

Release 2.1 is the head at 833 ps built with the flow that run 29 settled:
both modes timed as scenes in the repairs, setup repair without buffering at
the clock tree stage and on failing paths at routing, a repair on the
router's extraction, planned trees for ``scan_en``, ``test_mode``, the clock
gates' SE pins and the core reset net, and placement at a target density of
0.65. The RTL, the constraints and the floorplan are those of release 2.0.

Sign-off of the first layouts
-----------------------------

Run 30 took three layouts of run 29 to the final stage and ran sign-off's
slack and electrical checks on them (``signoff run --only
slack,electrical``). The ECO stage still held release 2.0's two threshold
swaps for the report SRAM's enable. Every one failed on the same two items:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - Hold at FF, ``rpt_ready`` to ``u_report_ram`` ``ce_in``
     - Slew at SS
   * - ``h5``, seeds 1 and 3
     - -7.3 ps (setup +15.6 ps)
     - 31 clock gate SE pins, up to 244.5 ps
   * - ``f``, seed 3
     - -11.3 ps (setup +5.9 ps)
     - 3 pins of the core reset bypass on ``test_mode``, 134.8 ps
   * - ``f``, seed 2
     - -6.8 ps (setup +9.0 ps)
     - passed

The two ``h5`` checks read one layout, because both ran from one folder
whose ``build`` link the second run replaced. Their figures are given once.

The enable path runs from ``rpt_ready``, whose input delay is 400 ps late
and -20 ps early against the mean clock arrival, to the SRAM's ``ce_in``,
whose clock is derated early for setup and late for hold over its whole
latency (about 400 ps at SS). That leaves a window of a few ps between setup
at SS and hold at FF, and every cell on the path trades setup for hold at
about two to one. The routing stage's repair on extracted wires could not
share the window out, and release 2.0's two swaps, chosen for its own layout,
cost three ps of setup for each ps of hold on these. ``make hold-eco`` now
searches swaps on each endpoint's hold path and the SRAM's clock buffer,
timed on an extraction made as sign-off makes it, and keeps the swap that
raises the lower of setup and hold most. On seed 2 it found 3.0 ps of setup
and 3.3 ps of hold with three swaps, where the threshold swaps alone gave
1.0 and -3.8 ps on the router's extraction.

The slew misses were on constant nets. Repair had strung the smallest cells
along the clock gates' SE branch of ``scan_en`` and put one buffer at the
``test_mode`` port ahead of a long wire. Sign-off's extraction read up to 11%
more slew on these long nets than the router's. The flow now plans the
clock gates' SE tree once the clock tree stage has placed the gates, plans a
tree for ``test_mode``, and repairs slew with a 15% margin on global routes.

The head's layout
-----------------

Run 31 is the head's flow at commit ``1bb93d8`` in an empty build folder
(4 layout threads, 8 for detailed routing, as ``make`` sets them). Its
first routed layout repeated run 29's seed 1 at density 0.65 byte for byte.
The clock gates' SE tree and the slew margin then added 29 and 24 cells
there. On sign-off's extraction ``make
hold-eco`` read the enable path at +5.3 ps of setup and +0.6 ps of hold and
kept one swap (the hold buffer ``hold44454`` from ``BUFx2`` RVT to
``BUFx24`` SLVT, +7.4 and +3.1 ps), which the ECO stage applies. Sign-off's
slack and electrical checks then passed: setup +10.7 ps, hold +3.4 ps, no
pin over a slew, capacitance or fanout limit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells by origin, routed layout
     - Release 2.0 (run 23)
     - Run 31
     - Change
   * - synthesized, after resizing
     - 49,479
     - 49,343
     - -136
   * - setup repair buffers
     - 7,836
     - 1,955
     - -5,881
   * - repair buffers of slew and load
     - 4,687
     - 2,927
     - -1,760
   * - hold cells
     - 2,630
     - 2,218
     - -412
   * - planned trees
     - 0
     - 695
     - +695
   * - clock tree cells
     - 594
     - 805
     - +211
   * - logic rebuilt by setup repair
     - 196
     - 503
     - +307
   * - spare cells and input port buffers
     - 657
     - 657
     - 0
   * - total
     - 66,079
     - 59,103
     - -6,976

The decode run's poll
---------------------

The decode run judged its last decode a fixed 40,000 ``clk`` cycles after
the epoch started, while that decode takes 25,443 to 44,195 enumeration
steps by the draw of keys. It now polls ``STATUS.DECODING`` until it reads 0
and fails if that comes later than the epoch start plus the model's step
count plus 2,400 cycles. The margin covers the scan of 256 slots behind up
to 600 headers (1,712 cycles), the list writes (192), the unmix and query
pipeline (64) and the mirror's age and one read at 833 ps (360). With the
margin cut to 200 cycles the check failed at seed 3, as it must
(``DECODING 1 at clk 324141, 44401 cycles after the epoch start, bound
44395``). Every run of the bench then passed at bench seeds 1 to 8
(``+seed=N``), at 833 ps and at 1000 ps, on the head's RTL:

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 14 24

   * - Seed
     - Period
     - Decode steps
     - Candidates
     - Decode ended / bound (cycles)
   * - 1
     - 833 ps
     - 33,551
     - 25
     - 34,425 / 35,951
   * - 2
     - 833 ps
     - 25,443
     - 29
     - 26,007 / 27,843
   * - 3
     - 833 ps
     - 44,195
     - 31
     - 45,024 / 46,595
   * - 4
     - 833 ps
     - 36,080
     - 28
     - 36,919 / 38,480
   * - 5
     - 833 ps
     - 43,761
     - 29
     - 44,557 / 46,161
   * - 6
     - 833 ps
     - 33,752
     - 28
     - 34,581 / 36,152
   * - 7
     - 833 ps
     - 37,679
     - 31
     - 38,477 / 40,079
   * - 8
     - 833 ps
     - 40,344
     - 32
     - 41,115 / 42,744
   * - 1
     - 1000 ps
     - 31,167
     - 29
     - 31,840 / 33,567
   * - 2
     - 1000 ps
     - 37,561
     - 27
     - 38,210 / 39,961
   * - 3
     - 1000 ps
     - 32,882
     - 28
     - 33,530 / 35,282
   * - 4
     - 1000 ps
     - 31,318
     - 24
     - 31,970 / 33,718
   * - 5
     - 1000 ps
     - 34,668
     - 26
     - 35,470 / 37,068
   * - 6
     - 1000 ps
     - 34,259
     - 31
     - 34,950 / 36,659
   * - 7
     - 1000 ps
     - 29,189
     - 25
     - 29,890 / 31,589
   * - 8
     - 1000 ps
     - 39,012
     - 26
     - 39,770 / 41,412

Each row stands for all 11 runs of the bench at that seed and period, and no
run failed. The runs were built with the simulator that sign-off uses. The
slowest bound, 46,595 cycles, stays under the epoch length of 49,152, so a
late decode is caught before the next close. The engine did not change.

The recorded sign-off
---------------------

Run 32 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on the
build of run 31 (commit ``1bb93d8``). Every check of the sign-off command
passed but ``rebuilt``, which compared the views of release 2.0 in
views/head with the new ones: 28 passed, and frozen, antenna, levels, faults
and record had nothing to judge (record wrote its 15 figures to
runs/signoff.csv). Every own check passed: clock slew at every tree pin
(52.3 ps worst), trunk layers (218 trunk nets, 7,738 um on M6 and M7), SLVT
share (5.7%), utilization (50.4%), worst paths, the four-state reset
simulation, the scan shift through 16 chains and the floorplan and chain
check. ``make manifest`` then passed its view checks and the comparison of
the shift models with sign-off, and ``make views`` copied the views into
views/head (commit ``e22da29``).

Lines of the run's log::

   PASS  electrical   13 of 13 items passed, 858 s
   PASS  slack        36 of 36 items passed, 861 s
   PASS  power        4 of 4 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1757 s
   PASS  gatesim      22 of 22 items passed, 2530 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  mutants      2 of 2 items passed, 2823 s
   SIGNOFF FAIL sketch_engine-head (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The worst setup path is ``rpt_ready`` to ``u_report_ram.u_macro/ce_in`` at
+10.7 ps (SS), and the worst hold path the same at +3.4 ps (FF). The two
surviving mutants are release 1.1's (a key queue bit in the point query and
bit 8 of the scan counter).

The gate-level saturation bench (``make saturation-gates``) ran on run 31's
final netlist from X, from all ones and from random starts 1 and 2, each
6,605,034 cycles with every report as the model expects.

Release run
-----------

Run 33 is ``make release SIGNOFF_CORES=8`` in a clean clone of commit
``e22da29`` with an empty build folder, beside the locked files, in 93
minutes. Its final DEF equals run 31's byte for byte. Sign-off::

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1102 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sketch_engine-head: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed (clock slew, trunk layers, SLVT share, utilization,
worst paths, buffers by class, the reset and scan simulations, the floorplan
and chain check), and so did the manifest, with ``sign-off PASS on this
GDS`` and the shift models against sign-off. Release 2.1 is signed off at
commit ``e22da29``.

Not run
-------

* The decode run's poll was run at seeds 1 to 8 at RTL only, not on the
  netlists. Sign-off's gate-level runs use the default seed.
* No removal, downsize or flavor swap was judged one by one on sign-off's
  groups (signoff/pending, recovery).
