===========================
Sketch engine integration
===========================

``sketch_engine`` is a hard block in ASAP7. Its core clock ``clk`` runs at
1.0 GHz and its ring clock ``ring_clk`` at 100 MHz. Headers enter on the west
edge, reports leave on the east edge, and the clocks, resets, configuration
ring, test controls and scan ports are on the south edge. A 24 x 24 um corner
at the north-east is left free for the chip's thermal and aging monitor. This
guide tells you how to place, power, clock and time the block in a chip. What
the ports and registers do is described in the Sketch engine interface.

The views in views/ were written from the layout of run 7, the full sign-off
run of commit ``333f6ec`` recorded in runs/. That layout is on the first
outline of 184.464 x 275.670 um. The floorplan now draws the frozen outline of
194.076 x 289.980 um, and no views of that outline exist yet. Positions and
timing figures below are from run 7 unless another source is named, so take
them again from the views of the run that you integrate.


Hand-off views
==============

``make handoff`` writes the views into build/handoff from the final database
of one run and checks the abstract, the netlists and the timing models
against that layout. ``make views`` copies the LEF, the timing models, the
flat constraints and the grade script into views/.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File in build/handoff
     - Use
   * - ``sketch_engine.lef``
     - floorplan, placement and routing of the chip
   * - ``sketch_engine.gds``
     - GDS merge, DRC and LVS of the chip
   * - ``sketch_engine_physical.v``
     - LVS, because it holds the taps and fillers
   * - ``sketch_engine.v``
     - chip netlist, simulation and equivalence
   * - ``sketch_engine_SS.lib``
     - setup at SS (0.63 V, 100 C)
   * - ``sketch_engine_TT.lib``, ``sketch_engine_FF.lib``
     - hold at TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``spef/sketch_engine_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - flat timing with ``sketch_engine.v``. The kit has one RC corner, so
       the three files hold the same extraction.
   * - ``sketch_engine_func.sdc``, ``sketch_engine_shift.sdc``
     - the two modes of the block written out flat, for timing the block
       inside a flat chip run
   * - ``grade.tcl``
     - the grade's derates, for flat timing of the block's netlist
   * - ``constraints/``
     - the sources of both modes. ``common.tcl`` reads
       /opt/signoff/sdc.tcl, so use the flat files at the chip.
   * - ``manifest.txt``
     - commit, run, sign-off verdict on the GDS, result of the checks and a
       SHA-256 of every file
   * - ``logs/``
     - logs of the writers and the checks

Each timing model is written on its own for one corner and carries the
grade's derates on every arc. It leaves out the port driving cells and the
clock uncertainty, so your constraints supply both. In the flat constraint
files the input and output delays count from the clock pin of one named
register near the mean arrival at SS (``u_bucket_scan.diff[141]$_DFF_P_`` on
``clk`` and ``u_ring_node.staging_epoch_length[30]$_DFFE_PP_`` on
``ring_clk`` in run 7). That register changes from run to run.

The models and the SPEF files are taken from the extraction of the routing
stage, not from the one that sign-off makes. On run 7 the model writer read
+39.1 ps of setup at SS with that extraction and no drivers, where sign-off
read +51.5 ps.


Outline and pins
================

The LEF describes a ``CLASS BLOCK`` macro with its origin at the lower left
corner. It has 155 signal pins at the die edge, each 0.024 um wide and
0.084 um deep, and two supply pins on M9.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 8 30

   * - Edge
     - Layer
     - Pins
     - Count
     - Position in run 7 (um)
   * - west
     - M4
     - ``hdr_valid``, ``hdr_key[31:0]``
     - 33
     - y 68.93 to 72.00
   * - east
     - M4
     - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``
     - 66
     - y 89.76 to 108.00
   * - south
     - M5
     - ``clk``
     - 1
     - x 92.26
   * - south
     - M5
     - ``ring_clk``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``, ``rst_n``,
       ``ring_rst_n``, ``test_mode``, ``scan_en``
     - 23
     - x 128.35 to 134.02
   * - south
     - M5
     - ``scan_out[15:0]``
     - 16
     - x 151.39 to 153.50
   * - south
     - M5
     - ``scan_in[15:0]``
     - 16
     - x 2.02 to 2.79 (chains 0 to 2 and 10 to 15), x 181.15 to 182.40
       (chains 3 to 9)

The floorplan script places the pins by rule, so they move with the outline.
The header pins lie between 25% and 85% of the die height. The report pins lie
between 25% of the die height and 2 um below the keep-out. ``clk`` is placed
at the middle of the south edge, and the other south pins anywhere on that
edge. Every pin keeps 2 um from the corners.

The Sketch engine specification, section Macros, pins and grid, puts ``clk``
and ``ring_clk`` on M7. The floorplan script places both on M5 like the other
south pins, and the LEF gives M5. Connect to the layer that the LEF gives.


Routing over the block
======================

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Layer
     - Over the block
     - Over the keep-out
   * - M1 to M5
     - obstructed
     - open
   * - M6, M7
     - obstructed
     - open, except where the block routes there (no such wire in run 7)
   * - M8
     - obstructed, the block's supply mesh
     - obstructed
   * - M9
     - supply pins, open between them
     - supply pins, open between them

The keep-out of run 7 spans x 160.464 to 184.464 um and y 251.670 to
275.670 um. It holds no rows, cells, pins or power on M1 to M5, and the
block's router is kept off those layers there. The router may still use M6
and M7 over it, so check the LEF of your run for obstructions on those layers
before you plan the monitor's wiring. The M9 straps cross the keep-out like
the rest of the block.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 54

   * - Pin
     - Layer
     - Straps
     - Width
     - Position in run 7
   * - ``VDD``
     - M9
     - 17
     - 1.6 um
     - x = 8.38 + 10.8 k um, k = 0 to 16
   * - ``VSS``
     - M9
     - 17
     - 1.6 um
     - x = 2.98 + 10.8 k um, k = 0 to 16

The straps run north to south from y 1.071 to 274.599 um. Inside the block
the grid has M1 and M2 rails, M5 straps 0.12 um wide every 2.16 um, further
M5 straps over the SRAMs that pick up their M4 supply pins, via stacks from M5
to M8, and M8 and M9 straps of 1.6 um at a 10.8 um pitch. M6 and M7 carry
only the via stacks. Rails and M5 straps stop at the keep-out.

The specification allows a static drop of 2% of the supply on each rail
(14 mV at 0.7 V), all of it the block's own. Sign-off measures it with ideal
supplies on the 17 straps of each net, at TT with the power of the workload
run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Limit
     - Run 7
     - Worst point
   * - ``VDD``
     - 2% (14 mV)
     - 0.63% (4.43 mV)
     - ``u_list_ram.u_macro``
   * - ``VSS``
     - 2% (14 mV)
     - 0.61% (4.25 mV)
     - ``u_report_ram.u_macro``

The power in that run was 73.5 mW, about 105 mA at 0.7 V, and 63.0 mW of it
was the SRAMs. The SRAM figures are the stated power of their models, so the
drop is an estimate. The drop in your grid up to the straps comes on top of
the block's 2%, so feed every strap along its length.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - every unit but the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, asynchronous to ``clk``

The clock checks of run 7, with a BUFx2 at each clock pin, measured the
rising clock arrival at the registers of each tree. The mean is the insertion
delay that the port budgets count from.

.. list-table::
   :header-rows: 1
   :widths: 10 15 21 9 15 21 9

   * - Corner
     - ``clk`` mean
     - ``clk`` range
     - Skew
     - ``ring_clk`` mean
     - ``ring_clk`` range
     - Skew
   * - SS
     - 367.8 ps
     - 353.3 to 383.8 ps
     - 30.5 ps
     - 211.1 ps
     - 208.3 to 214.0 ps
     - 5.7 ps
   * - TT
     - 275.1 ps
     - 263.0 to 285.5 ps
     - 22.5 ps
     - 154.7 ps
     - 151.8 to 157.7 ps
     - 5.8 ps
   * - FF
     - 222.8 ps
     - 212.3 to 230.2 ps
     - 17.9 ps
     - 123.1 ps
     - 120.0 to 126.2 ps
     - 6.2 ps

Balance your tree so that the block's registers see the same edge as the chip
registers that they exchange data with. For clock tree synthesis, take each
clock pin as a sink whose pin delay is the mean of the table at the corner you
balance at. With the models loaded, the timer takes the latency from their
clock tree arcs instead. At an input slew of 20 ps these give, rising, the
range below. The arcs take the early derates for the minimum and the late
ones for the maximum, and the ``clk`` minimum is at an SRAM clock pin, which is
tapped ahead of the registers. Their range is therefore much wider than the
spread of the registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk`` model arcs
     - ``ring_clk`` model arcs
   * - SS
     - 235.7 to 376.8 ps
     - 147.4 to 192.8 ps
   * - TT
     - 182.8 to 285.3 ps
     - 112.6 to 147.2 ps
   * - FF
     - 152.7 to 233.7 ps
     - 92.6 to 121.7 ps

Clock transitions are limited to 60 ps at every pin of both trees, the nets
from the clock pins included. The models give the clock pins only the 120 ps
data limit, so set the 60 ps limit on ``clk`` and ``ring_clk`` in your own
constraints. Run 7 was checked with a BUFx2 driving each clock pin, and the
two clock pin nets reached about 68 ps at SS. The constraints now model a
BUFx8 with 10 fF at each clock pin, and the records hold no layout check with
it yet. Drive each clock pin at least as strongly as a BUFx8 placed next to
the pin.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 9 20 22 35

   * - Pin
     - Active
     - Synchronizer
     - Minimum low time
     - Timing from the pin
   * - ``rst_n``
     - low
     - 3 flops on ``clk``
     - 8 ``ring_clk`` cycles (80 ns)
     - at most 1 ns in ``func`` and 10 ns in ``shift``, no hold check
   * - ``ring_rst_n``
     - low
     - 2 flops on ``ring_clk``
     - 8 ``ring_clk`` cycles (80 ns)
     - at most 10 ns, no hold check

Both clocks must run during a reset. Assertion and release are both
synchronized, so you can drive the reset pins from any clock or none. The
maximum delays count from the pin without clock latency, so they do not
depend on your clock tree. With ``test_mode`` at 1 both pins bypass their
synchronizers and reach the registers directly, which gives scan control of
the resets. What a reset of one domain alone does is described in the Sketch
engine interface, section Resets.


Port budgets
============

A budget is the time that the chip takes outside the block. Input and output
delays count from the mean clock arrival at the block's registers, not from
the clock pin. The ``clk`` port registers sit within 14.1 ps of that mean at
SS in run 7, against a limit of 50 ps. The maximum is the latest arrival at an
input or the time the chip needs after an output. The minimum is 0 ps on
every port in both modes.

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 14 14 16

   * - Ports
     - Dir
     - Clock
     - ``func``
     - ``shift``
     - Minimum
   * - ``hdr_valid``, ``hdr_key``
     - in
     - ``clk``
     - 450 ps
     - 450 ps
     - 0 ps
   * - ``rpt_ready``
     - in
     - ``clk``
     - 400 ps
     - 400 ps
     - 0 ps
   * - ``rpt_valid``, ``rpt_data``
     - out
     - ``clk``
     - 400 ps
     - 400 ps
     - 0 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - 0 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - 0 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - in, out
     - ``clk``
     - 400 ps
     - 4 ns
     - 0 ps
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - in, out
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - 0 ps

The scan ports get 40% of their chain's clock period on each side. The
Sketch engine specification, section Timing budgets, gives them 5 ns in
``shift``, but the constraints that sign-off checks give 4 ns, so plan for
4 ns. ``test_mode`` and ``scan_en`` are held constant in each mode and are
not timed.

Drivers and hold at the inputs
------------------------------

The block's constraints model the chip as a BUFx2 at every input, a BUFx8 at
each clock pin and 10 fF on every port. Run 7 was signed off with a BUFx2 at
the clock pins as well. The timing models leave the drivers out, so your
timer times each port with your own driver and wire.

Hold at the inputs depends on that driver. On the layout of run 7, sign-off
with the modelled drivers read +8.2 ps of hold at FF. The hand-off check of
the same layout, timed without drivers as the models are, read -6.6 ps at FF
and -1.3 ps at TT (+9.3 ps at SS). Every path below zero there starts at an
input port. At FF these are ``hdr_key[20]`` (-6.6 ps), ``hdr_key[12]``,
``scan_in[0]``, ``scan_in[2]``, ``scan_in[5]`` and the nine ring inputs, and
at TT ``scan_in[2]`` alone. Hold repair at these inputs counted on the delay
of the modelled BUFx2, so you must do the following:

* Time hold at every input of the block at TT and FF with the models, your
  real drivers and your extracted wires.
* Where an input misses hold, add the delay in the chip, on your side of the
  pin.
* Keep the earliest arrival at every input no earlier than the mean
  register arrival in the first clock table, which is the 0 ps minimum of
  the budgets.

The models give each output's delay for loads up to 92 fF and limit its
transition to 120 ps. The block's sign-off assumed 10 fF.


Grade and derates
=================

The grade tightens the kit's views for a long-life part. It is applied by
constraints/grade.tcl, copied as views/grade.tcl.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Late
     - Early
   * - cells
     - 1.11
     - 0.95
   * - nets
     - 1.05
     - 0.95
   * - clock-network cells
     - 1.11
     - 0.91
   * - SRAM macros (``fakeram*``)
     - 1.16
     - 0.90

The same script limits transitions to 120 ps on data and 60 ps on clock
paths, and keeps the clock trunks on M6 and M7. Clock uncertainty is 30 ps for
setup and 8 ps for hold. Setup is signed off at SS, and hold at SS and FF,
with TT timed as well.

The timing models already carry these derates. If your constraints apply the
same derates to the whole chip, set those of the block's instance back to
1.0, or its arcs are derated twice. For flat timing with the block's netlist
and SPEF, source ``grade.tcl`` as it is.

SLVT cells are limited to 28% of instances, for the leakage budget of a
fanless enclosure. Run 7 used 1,706 SLVT cells of 73,981 (2.3%), with 24.9%
LVT and 72.8% RVT, and its leakage was 1.1 mW of the 73.5 mW at TT.


Test
====

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Pin
     - ``func``
     - ``shift``
     - Effect
   * - ``test_mode``
     - 0
     - 1
     - bypasses both reset synchronizers, so the reset pins act directly
   * - ``scan_en``
     - 0
     - 1
     - shift enable of every scan flop and test enable of every clock gate

Both pins are held by case analysis in each mode, so no mode times a change
of either. Let a change settle with the clocks stopped. The sign-off modes
are ``func`` and ``shift``, so a capture cycle with ``test_mode`` at 1 and
``scan_en`` at 0 is timed in neither. In functional use you must hold both
pins at 0.

The block has full scan with 16 chains, and no chain mixes the two clocks.
The ring domain takes the fewest chains that keep its chains no longer than
those of the core.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flops in each chain, run 7
   * - 0 to 13
     - ``clk``
     - 851 or 852
   * - 14, 15
     - ``ring_clk``
     - 470

Run 7 holds 12,860 scan flops, and the scan shift simulation of its final
netlist passes through all 16 chains. The order of the flops changes from run
to run, so take it from the netlist of your run. Each flop feeds the next from
its QN output, the only output of the kit's scan flop, so the data inverts at
every flop. No chain ends on the first stage of a synchronizer. Spare flops
are left off the chains.


Spare cells and engineering changes
===================================

The placement stage adds spare cells after global placement and before
legalization, in clusters on a grid with one point for every 500 um2 of core.
On the frozen core that is 9 by 13 points, 21.3 um apart across and 22.1 um
up. A point gets a cluster only where a row within a quarter of the pitch
holds the whole cluster, so no cluster stands in a macro halo or the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - In each cluster
   * - ``INVx1_ASAP7_75t_L``
     - 2
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - ``TIELOx1_ASAP7_75t_L``
     - 1

Every input of a cluster is tied low, the flop's clock included, so the spare
flop holds 0 and is on no clock tree. Spare instances are named
``spare_c<column>_r<row>_<kind>_<index>``, and the tie cell
``spare_c<column>_r<row>_tie_low``. Treat the spare flops as non-scan cells
in your test flow. The layout of run 7 has no spare cells. The leaf run of
the record Scan chains by clock leaf in runs/ placed 68 clusters, 612 cells,
on the frozen outline.

An ECO stage runs between routing and the final stage. It reads the change
list flow/eco_changes.txt, checks every line against the routed database and
only then applies the changes and routes again the nets they touch. It
accepts a resize, a change of threshold flavor, a buffer, the removal of a
buffer and the use of a spare cell. The committed list is empty, and the
stage then passes the routed layout on unchanged. A change must keep the
function of the netlist, because the final netlist is proved equal to the RTL.
The rules are given in the Sketch engine specification, section Engineering
changes.


Open items
==========

The block is not signed off. The full sign-off of run 7 ended in SIGNOFF FAIL
with 27 checks passed, and the open items are kept in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - gate-level simulation
     - failed in run 7 on a fault in the bench, which is fixed. Five runs on
       the final netlist pass, and the whole check has not been run again.
   * - sign-off record
     - run 7 was made without a record
   * - clock slew at the clock pins
     - about 68 ps at SS in run 7 with a BUFx2 model, against 60 ps, and not
       yet checked with the BUFx8 model
   * - outline
     - run 7 is on the first outline, at 57.6% utilization and 73,981 placed
       cells against 52% and about 50,000. The floorplan now draws the frozen
       outline, which has not been through sign-off.
   * - hand-off views
     - written from run 7 and checked, now in views/. The list of open items
       still names them as not written.
   * - hold at the inputs
     - -6.6 ps at FF without drivers, see Drivers and hold at the inputs
   * - parasitics of the views
     - the hand-off reads the SPEF of the routing stage, which matches the
       final layout only while the change list is empty
   * - counter saturation
     - beyond the bench's time budget, checked by a unit bench
