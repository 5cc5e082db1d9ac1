Frozen outline and spare cells
==============================

The floorplan now takes the frozen outline of the specification, section
Floorplan, RTL freeze, and placement adds spare cell clusters after global
placement. The netlist of the frozen RTL from the current synthesis script was
placed in ``build/floor`` with the flow of commit ``8228814`` and this change.
Two trials in the same folder, with the same netlist and placement script,
separate the outline from the spares: one on the first outline (the floorplan
of ``8228814``) and one on the frozen outline without spares.

Outline
-------

The core is the frozen 191.9 x 287.9 um rounded to whole sites and rows::

   floorplan: frozen core 191.9 x 287.9 um, on the grid 191.916 x 287.820 um (3554 sites, 1066 rows)
   floorplan: die 194.076 x 289.980 um, 56278 um2, height over width 1.494
   floorplan: strips west 25.0 um, channel 30.7 um, east 69.8 um

The die is inside the sign-off goals (55,700 to 56,400 um2, height over width
1.45 to 1.55). The floorplan script reads nothing else that belongs to one
outline. Columns, strips, keep-out, pin ranges and the grid follow from the
die and core that the floorplan reports.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Placement
     - First outline
     - Frozen outline, no spares
     - Frozen outline
   * - Core (um)
     - 182.304 x 273.510
     - 191.916 x 287.820
     - 191.916 x 287.820
   * - Utilization
     - 55.8%
     - 50.3%
     - 50.5%
   * - Setup WNS at SS (ps)
     - +11.9
     - -4.6
     - -4.6
   * - Setup TNS at SS (ps)
     - 0
     - -4.6
     - -4.6
   * - Global route overflow, first routes
     - 5,740 tracks, 3,209 edges
     - 4,307 tracks, 2,185 edges
     - 4,280 tracks, 2,153 edges
   * - Global route overflow, final
     - 0
     - 0
     - 0
   * - Wire length (um)
     - 617,962
     - 610,140
     - 610,691

The utilization at placement on the frozen outline, from
``scripts/utilization.py``::

   utilization: core 191.916 x 287.820 um, 55237 um2
   utilization: cells     64573 instances    9406.2 um2  17.0%
   utilization: spares      612 instances      62.5 um2   0.1%
   utilization: taps       8218 instances     239.6 um2   0.4%
   utilization: macros        8 instances   18162.5 um2  32.9%
   utilization: total 27870.8 um2, 50.5% of the core

The spares change neither the repair (the same 9,406.2 um2 of cells) nor the
timing. The larger core costs 16.5 ps at placement on one path, from
``u_epoch_control.threshold[3]`` through the threshold compare to
``u_bucket_scan.record_valid``, the only endpoint that misses. This is the
placer's estimate with ideal clocks. The target density of 0.45 was chosen on
the first outline and was not tried again here.

Spare cells
-----------

::

   spares: grid of 9 x 13 points, 21.3 x 22.1 um apart
   spares: 68 clusters placed, 49 grid points fall on macros, halos or the keep-out
   spares: 612 cells, 62.5 um2

Sampled every 2 um along every fourth row, no point of the rows lies more
than 22.2 um from the tie cell of a cluster. The equivalence check of the
placed netlist, spares included, proves it equal to the RTL (exit status 0),
and the early sign-off run on the placed DEF passes::

   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

Floorplan check
---------------

The check reads the frozen figures from the specification and fails on the
floorplan DEF of the first outline::

   check: frozen outline from doc/specification.rst, section RTL freeze: core 191.9 x 287.9 um, die 194.1 x 290.0 um, margin 1.08 um, sized at 52%
   check: floorplan build/flow/1_floorplan.def
   FAIL  core 182.304 x 273.510 um is the frozen 191.9 x 287.9 um on the site grid (191.916 x 287.820)
   PASS  core margin 1.080 to 1.080 um, frozen 1.08 um on each side
   FAIL  die 184.464 x 275.670 um rounds to the frozen 194.1 x 290.0 um
   check: FAILED, 2 misses

On the frozen outline it passes, at the floorplan and after placement::

   PASS  core 191.916 x 287.820 um is the frozen 191.9 x 287.9 um on the site grid (191.916 x 287.820)
   PASS  core margin 1.080 to 1.080 um, frozen 1.08 um on each side
   PASS  die 194.076 x 289.980 um rounds to the frozen 194.1 x 290.0 um
   info  utilization 50.5% (cells 9406, spares 62, taps 240, macros 18162 um2), judged on the routed layout only
   PASS  spare cells placed (612: 68 BUFx2, 136 INVx1, 136 NAND2x1, 136 NOR2x1, 68 SDFHx1, 68 TIELOx1)
   PASS  spare cells placed clear of the keep-out and the macro halos (0 not)
   PASS  every spare input on a tie cell, flop clocks included (0 not)

It also fails when the specification is missing, has no section RTL freeze,
or gives the core in another form, and on the routed layout of the first
full sign-off (57.6%, outside 50 to 54%).

Through routing
---------------

The clock tree, routing and final stages were run on this placement with the
chain stitcher that is being changed in the working tree, which stitches by
clock leaf after the tree and leaves ``spare_*`` flops off the chains. The
stitcher of ``8228814`` stops on the first spare flop, because no clock port
reaches its clock pin.

Routing stopped once. The routing script opens the global router's
congestion report, and the router wrote none on this outline, where no
congestion was left. An empty report was put in ``build/floor/flow`` to go on.
The routing script still needs a fix for this.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Routed layout
     - Frozen outline with spares
   * - Router violations
     - 0
   * - Hold repair
     - 621 cells
   * - Setup WNS at SS, router's extraction
     - +33.6 ps
   * - Hold WNS at FF, router's extraction
     - +9.8 ps
   * - Utilization (cells 9,834.0, spares 62.5, taps 239.6, macros 18,162.5 um2)
     - 51.2%
   * - Floorplan and scan check, with chains
     - passes, 16 chains hold 12,860 flops, spares off the chains
   * - Sign-off LVS
     - 7 of 7 items passed
   * - Sign-off structure check of the final netlist
     - 6 of 6 items passed

The sign-off LVS traces the GDS metal and vias to the cells' pins, since ASAP7
has no LVS deck, so the tie connections of the spares are checked as
connections only.

The same folder was later rebuilt by ``make layout-checks`` with further
changes of the working tree to placement, routing and the ECO stage. That
layout also passes the floorplan check with chains, at 50.5% routed
utilization, +20.0 ps setup and +9.7 ps hold. Its placement figures are not
comparable with the table above, and ``build/floor/flow`` now holds it.

Layout picture
--------------

``build/floor/flow/place.png`` shows the two macro columns with the channel
between them, the list and report SRAMs in the east strip, the keep-out as a
filled square at the north-east corner with no cells in it, the header pins on
the west edge, the report pins on the east edge below the keep-out and the
other pins on the south edge. The spare clusters show as short marks in a
regular grid where the rows are otherwise empty.

Not checked
-----------

The full sign-off command was not run on this layout, so sign-off timing, DRC,
the grid, static drop and the outline goals were not judged here. The clock
slew check of ``make layout-checks`` read ``build/flow`` and the sign-off
parasitics of the main build, not this folder, so it says nothing about this
layout. The scan shift simulation and the gate-level runs were not run with
spares in. The spare cells have not yet been used in a metal-only change.
