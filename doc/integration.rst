===========================
Sketch engine integration
===========================

``sketch_engine`` is a hard block in ASAP7. Its core clock ``clk`` runs at
1.2 GHz or 1.0 GHz by speed grade and its ring clock ``ring_clk`` at
100 MHz. Headers enter on the west edge, reports leave on the east edge, and
the clocks, resets, configuration ring, test controls and scan ports are on
the south edge. A 24 x 24 um corner at the north-east is left free for the
chip's thermal and aging monitor. This guide tells you how to place, power,
clock and time the block in a chip. What the ports and registers do is
described in the Sketch engine interface.


Release 3.1
===========

Release 3.1 revises the RTL of both configurations for timing at placement
and lays both out again. Nothing changes at the ports, in the registers or
in the interface timing: the function, ports, outlines, keep-out, pin edges
and layers, supply pins, modes, scan chains, grade and port budgets are
those of releases 2.1 and 3.0. What you see as an integrator:

* The pins moved along their edges, within the rules given in Outline and
  pins, because the floorplan places them by the new netlist. Take the LEF,
  the timing views and the GDS of one release together.
* Release 3.1's views are those in views/head and views/r8 at commit
  ``374c87e``, written from the closing layouts of run 47. At later
  commits the two folders hold the views of the repository head's layouts,
  which are not a release (see the README). The head's worst setup slack at sign-off is +1.3 ps on
  ``hdr_key[12]``, against +10.7 ps in release 2.1, so the header budget has
  less margin in the block. Hold at FF is +6.1 ps (head) and +7.9 ps
  (derivative).
* Power in the workload run is 79.33 mW (head) and 92.67 mW (derivative),
  0.3 and 0.1 mW over releases 2.1 and 3.0. The static IR drop is unchanged
  (0.70% and 0.61% at the stated SRAM power).
* A decode starts one cycle later after its scan, which moves reports by one
  cycle and is within the decode budget.

Pin positions of release 3.1, pin centers in um, from its LEFs (commit
``374c87e``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pins
     - Head
     - Derivative
   * - ``hdr_valid``, ``hdr_key[31:0]``, west edge
     - y 80.65 to 91.60
     - y 54.16 to 73.16
   * - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``, east edge
     - y 96.68 to 113.39
     - y 66.25 to 94.67
   * - ``clk``, south edge
     - x 97.07
     - x 161.92
   * - ring, reset and test pins, south edge
     - x 125.10 to 142.19
     - x 149.20 to 167.92
   * - ``scan_out[15:0]``, south edge
     - x 155.44 to 157.36
     - x 146.99 to 151.60
   * - ``scan_in[15:0]``, south edge
     - near both corners, x 2.03 to 192.01
     - near both corners, x 2.03 to 321.42


Speed grades
============

The block comes in two speed grades with the same function, ports,
registers, outline, keep-out and per-cycle throughput. Each grade has its own
layout and its own views, so take the views of the grade that your pipe's
clock needs. Neither set of views may be timed at the other grade's period.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Grade
     - Release
     - Views
     - Layout
   * - 1.2 GHz (833 ps)
     - 3.1
     - views/head
     - the head's full flow at 833 ps on the revised RTL, recorded in run 47;
       its views are those of commit ``374c87e``, and release 2.1 (run 32,
       commit ``e22da29``) keeps its own views at that commit
   * - 1.0 GHz (1.0 ns)
     - 1.1
     - views/release_1_1
     - the release 1.0 layout with the metal-only change of release 1.1,
       signed off in run 17 and released in run 18 (commit ``9a28c38``)

Release 2.0 (commit ``c0004b4``, release run 28) was the 1.2 GHz grade
before 2.1. The two have the same RTL, outline, pins, budgets and grade, and
the same LEF, but their base layers and timing views differ, so take the
timing views of the release whose GDS you place. A 2.1 block also runs at any period
from 833 ps to 1.0 ns, since its timing only gains. The two layouts differ in their cells, wires and the positions
of the header and report pins along their edges, so the LEF of one grade
does not fit the other's GDS.

Figures in this guide are release 1.1's, from run 12 (the full sign-off of the
1.0 layout) and run 17, unless they name run 23 (release 2.0) or run 32
(release 2.1). The main figures of the 1.2 GHz grade from run 32:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.2 GHz (run 32)
     - 1.0 GHz (run 17)
   * - setup slack at SS, func
     - +10.7 ps
     - +45.6 ps
   * - hold slack, worst corner
     - +3.4 ps at FF
     - +9.7 ps at FF
   * - ``clk`` insertion delay at SS, mean over the registers
     - 346.2 ps (own check)
     - see Clocks
   * - port-register skew on ``clk`` at SS
     - 17.3 ps
     - 13.6 ps
   * - clock slew, worst tree pin (own check)
     - 52.3 ps
     - 52.1 ps
   * - static IR drop on VDD, at the specification's SRAM power
     - 0.70%; about 1.2% at the 1.68 times higher SRAM power of the
       workload run (estimate)
     - 0.63%
   * - power in the workload run
     - 79.0 mW
     - 73.3 mW

The views of release 1.1 were written from the router's extraction and
compared with sign-off by port groups. The views of releases 2.0 and 2.1 are
written and compared as described below.


Eight-row derivative
====================

The eight-row derivative (release 3.0) is the same engine with eight row
SRAMs, for pipes that want no false reports at the same line rate. It runs
at the 1.0 GHz grade and has the ports, registers, budgets, grade, pin
edges, keep-out and metal use of the head. Its outline is turned against the
head's: the head is a tall block (194.1 x 290.0 um die) and the derivative a
wide one, so plan its place in the pipe for a block 323.8 um wide and
216.5 um tall. The macros stand in four columns of two, with the decode
logic between the two pairs of columns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Head (release 2.1)
     - Derivative (release 3.0)
   * - die, width by height
     - 194.1 x 290.0 um
     - 323.8 x 216.5 um
   * - die area
     - 56,278 um2
     - 70,124 um2
   * - height over width
     - 1.494
     - 0.669
   * - macros
     - 6 x 256x256, 2 x 256x64
     - 8 x 256x256, 2 x 256x64
   * - stated SRAM power
     - 40 mW
     - 52 mW
   * - power in the workload run, TT
     - 79.0 mW
     - 92.5 mW
   * - static IR drop, VDD, at the stated SRAM power
     - 0.70%
     - 0.61% (4.3 mV)
   * - views
     - views/head
     - views/r8

The derivative's pins keep the head's edges. In release 3.0 (run 44) the
header pins lie at y 54.2 to 57.2 um on the west edge, the report pins at
y 66.5 to 89.0 um on the east edge, ``clk`` at x 161.9 um on the south edge,
the ring, reset and test pins at x 145.3 to 157.2 um, ``scan_out`` at
x 158.3 to 168.0 um and ``scan_in`` near both south corners. Take the exact
positions from views/r8/sketch_engine.lef of the release's commit. Each
release's views/r8 is written and checked by ``make handoff-r8`` and
compared with sign-off's scan port figures. The GDS, netlists and SPEF are built by
``make release-r8`` and are not committed.

The clock arrival at the derivative's registers in the functional mode, from
the own clock check of run 44 on sign-off's extraction:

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
     - 343.5 ps
     - 330.4 to 359.3 ps
     - 28.9 ps
     - 265.9 ps
     - 262.5 to 267.5 ps
     - 5.0 ps
   * - TT
     - 254.8 ps
     - 244.4 to 267.4 ps
     - 23.0 ps
     - 200.5 ps
     - 198.1 to 202.8 ps
     - 4.7 ps
   * - FF
     - 204.6 ps
     - 195.7 to 215.4 ps
     - 19.8 ps
     - 163.6 ps
     - 161.1 to 166.3 ps
     - 5.2 ps

The SRAM clock pins are tapped 34 to 50 ps ahead of the register mean at
SS. The worst clock transition was 49.3 ps, at an SRAM clock tap at SS. The
16 chains hold 534 to 1,066 flops. Everything else in this guide holds for
the derivative with its own figures in the release notes.


Hand-off views
==============

``make handoff`` writes the views into build/handoff from the final database
of one run and checks the abstract, the netlists and the timing models
against that layout. Once sign-off has judged the same layout, ``make
manifest`` also compares the shift models with sign-off's scan port slacks.
``make views`` copies the LEF, the timing models, the flat constraints and the
grade script into views/head (``make views-1.1`` into views/release_1_1), and
refuses a set whose shift models have not
passed that comparison.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File in build/handoff
     - Use
   * - ``sketch_engine.lef``
     - floorplan, placement and routing of the chip
   * - ``sketch_engine.gds``
     - GDS merge, DRC and LVS of the chip. The SRAMs are black boxes in it.
   * - ``sketch_engine_physical.v``
     - LVS, because it holds the taps and fillers
   * - ``sketch_engine.v``
     - chip netlist, simulation and equivalence
   * - ``sketch_engine_SS.lib``
     - functional mode, setup at SS (0.63 V, 100 C)
   * - ``sketch_engine_TT.lib``, ``sketch_engine_FF.lib``
     - functional mode, hold at TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``sketch_engine_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
     - scan shift at SS, TT and FF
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
   * - ``liberty/``
     - the kit's sequential cell views at each corner as the block was timed,
       with the clock gate arc changed as described below
   * - ``manifest.txt``
     - commit, run, sign-off verdict on the GDS, result of the checks and a
       SHA-256 of every file
   * - ``logs/``
     - logs of the writers and the checks

Each timing model is written on its own for one mode and corner and
carries the grade's derates on every arc. It leaves out the port driving
cells and the clock uncertainty, so your constraints supply both. Every model
is written by ``flow/timing_model.tcl`` from the same final database and
extraction, in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 42

   * - Model
     - Mode
     - Corner
     - Constraints
   * - ``sketch_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``func``
     - SS, TT, FF
     - ``func.sdc``: ``scan_en`` and ``test_mode`` at 0, ``clk`` at the
       grade's period (833 ps in views/head, 1.0 ns in views/release_1_1),
       ``ring_clk`` at 100 MHz
   * - ``sketch_engine_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
     - ``shift``
     - SS, TT, FF
     - ``shift.sdc``: ``scan_en`` and ``test_mode`` at 1, both clocks at
       100 MHz

Use the functional models for functional timing and the shift models for
scan shift. Every ``scan_in`` port has setup and hold arcs and every
``scan_out`` port has clock-to-output arcs in the models of both modes,
because the kit's scan flop keeps its checks on the scan input with its
enable held at 0. The scan port arcs of the two sets are the same. The shift
models differ on ``rst_n`` and ``ring_rst_n``, which reach the registers
directly with ``test_mode`` at 1, so their setup arcs are up to 0.82 ns
longer at SS than in the functional models.

The hand-off compares every arc of each model with the block timed without
drivers in the same mode and corner, to within 2 ps or 0.5%, and fails a
shift model that lacks the arcs of any scan port. The input checks are timed
with every output at the largest load that the model allows on it for setup
and with none for hold, as the model writer assumes, because ``rpt_ready``
reaches logic that also reads ``rpt_valid`` and ``rpt_data``. After sign-off,
``make manifest`` times the scan ports again in sign-off's timer with
sign-off's extraction and effective constraints, and computes each port's
slack from a shift model at the arrivals and slews that sign-off saw. A
model must never give a scan input more hold slack than sign-off, and at most
1 ps more on any other scan port check. Every input hold table of the models is
raised by 0.5 ps, because a timer that interpolates between the tables'
index slews can otherwise read a few hundredths of a ps more hold slack than
the block has (0.03 ps at ``scan_in[12]`` at TT on the layout of run 23).

The kit's Liberty view of the clock gate (``ICGx1_ASAP7_75t_L``) gives its
falling clock arc a ``when`` condition. With ``scan_en`` held at 1 that
condition is true, the timer then disables the gate's default arc, and no
rising edge passes the gate, so the registers behind the 46 gates go untimed
in shift mode. The views were therefore written from copies of the kit's
sequential views with that condition removed, which are in ``liberty/``.
Sign-off times the gates in the same way. For flat timing of scan shift, read
those files in place of the kit's ``SEQ`` views, or take the same step in
your own flow. The arcs keep the kit's tables. In the functional mode the two
views gave the same worst paths and clock figures at SS on the 1.0 layout.

In the flat constraint files the input and output delays count from the
clock pin of one named register near the mean arrival at SS (``u_reverse_hash.list_row[5].index[33]$_DFF_P_`` on ``clk``
and ``u_ring_node.holding[23]$_DFFE_PP_`` on ``ring_clk`` in run 12). That
register changes from run to run.

The models and the SPEF files are taken from an extraction of the final DEF
made as sign-off makes it, so the SPEF equals sign-off's. For hold, the
models are timed on a copy of that extraction with no resistance on the
input nets, because sign-off counts the wire from an input pin to its first
cells with the port's driver, and the model must not take that delay as
margin of its own.

The GDS is written again by every build, and its bytes differ between builds
of the same layout. Take the GDS from a hand-off set whose manifest gives the
sign-off verdict on that GDS. In run 12 sign-off ran its DRC deck on 116 of
the 580 windows of the die, and its LVS traced the metal to the cell pins without
device extraction, because the kit has no LVS deck. Run DRC over the whole
block in your chip run.


Outline and pins
================

The LEF describes a ``CLASS BLOCK`` macro with its origin at the lower left
corner. It has 155 signal pins at the die edge, each 0.024 um wide and
0.084 um deep, and two supply pins on M9. Positions are pin centers.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 8 30

   * - Edge
     - Layer
     - Pins
     - Count
     - Position in run 12 (um)
   * - west
     - M4
     - ``hdr_valid``, ``hdr_key[31:0]``
     - 33
     - y 72.59 to 85.84
   * - east
     - M4
     - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``
     - 66
     - y 97.55 to 111.85
   * - south
     - M5
     - ``clk``
     - 1
     - x 97.07
   * - south
     - M5
     - ``ring_clk``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``, ``rst_n``,
       ``ring_rst_n``, ``test_mode``, ``scan_en``
     - 23
     - x 130.38 to 144.88
   * - south
     - M5
     - ``scan_out[15:0]``
     - 16
     - x 154.19 to 156.11
   * - south
     - M5
     - ``scan_in[15:0]``
     - 16
     - x 2.03 to 2.41 (chains 0 and 10 to 13), x 190.00 to 192.01
       (chains 1 to 9, 14 and 15)

The floorplan script places the pins by rule, so they move with the outline.
The header pins lie between 25% and 85% of the die height. The report pins lie
between 25% of the die height and 2 um below the keep-out. ``clk`` is placed
at the middle of the south edge, and the other south pins anywhere on that
edge. Every pin keeps 2 um from the corners.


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
     - open, except where the block routes there (no such wire in run 12)
   * - M8
     - obstructed, the block's supply mesh
     - obstructed
   * - M9
     - supply pins, open between them
     - supply pins, open between them

The keep-out spans x 170.076 to 194.076 um and y 265.980 to 289.980 um. It
holds no rows, cells, pins or power on M1 to M5, and the block's router is
kept off those layers there. The router may still use M6 and M7 over it. In
run 12 it left no wire there, and the LEF has no obstruction on M1 to M7
over the keep-out. A later layout can differ, so check the LEF that you
integrate before you plan the monitor's wiring. M8 is obstructed over the
whole block, and the M9 straps cross the keep-out like the rest of the
block.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 54

   * - Pin
     - Layer
     - Straps
     - Width
     - Position in run 12
   * - ``VDD``
     - M9
     - 18
     - 1.6 um
     - x = 8.38 + 10.8 k um, k = 0 to 17
   * - ``VSS``
     - M9
     - 18
     - 1.6 um
     - x = 2.98 + 10.8 k um, k = 0 to 17

The straps run north to south from y 1.071 to 288.909 um. Inside the block
the grid has M1 and M2 rails, M5 straps 0.12 um wide every 2.16 um, further
M5 straps over the SRAMs that pick up their M4 supply pins, via stacks from M5
to M8, and M8 and M9 straps of 1.6 um at a 10.8 um pitch. M6 and M7 carry
only the via stacks. Rails and M5 straps stop at the keep-out.

The specification allows a static drop of 2% of the supply on each rail
(14 mV at 0.7 V), all of it the block's own. Sign-off measures it with ideal
supplies on the 18 straps of each net, at TT with the power of the workload
run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Limit
     - Run 12
     - Worst point
   * - ``VDD``
     - 2% (14 mV)
     - 0.63% (4.41 mV)
     - ``u_report_ram.u_macro``
   * - ``VSS``
     - 2% (14 mV)
     - 0.60% (4.18 mV)
     - ``u_report_ram.u_macro``

The power in that run was 73.3 mW, about 105 mA at 0.7 V, and 62.9 mW of it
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

The clock checks of run 12, with a BUFx8 at each clock pin and sign-off's
extraction, measured the rising clock arrival at the registers of each tree
in the functional mode. The mean is the insertion delay that the port budgets
count from.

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
     - 350.4 ps
     - 336.7 to 372.0 ps
     - 35.2 ps
     - 148.7 ps
     - 138.2 to 154.7 ps
     - 16.5 ps
   * - TT
     - 262.2 ps
     - 250.5 to 275.5 ps
     - 25.0 ps
     - 111.6 ps
     - 101.9 to 117.2 ps
     - 15.4 ps
   * - FF
     - 212.0 ps
     - 200.9 to 221.7 ps
     - 20.8 ps
     - 90.6 ps
     - 81.5 to 96.2 ps
     - 14.7 ps

Balance your tree so that the block's registers see the same edge as the chip
registers that they exchange data with. For clock tree synthesis, take each
clock pin as a sink whose pin delay is the mean of the table at the corner you
balance at. With the models loaded, the timer takes the latency from their
clock tree arcs instead. At an input slew of 20 ps these give, rising, the
range below. The arcs take the early derates for the minimum and the late
ones for the maximum, and the ``clk`` minimum is at an SRAM clock pin, which is
tapped ahead of the registers (34 to 59 ps ahead of their mean at SS). Their
range is therefore much wider than the spread of the registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk`` model arcs
     - ``ring_clk`` model arcs
   * - SS
     - 247.6 to 397.3 ps
     - 112.5 to 161.4 ps
   * - TT
     - 187.2 to 296.3 ps
     - 85.3 to 124.5 ps
   * - FF
     - 152.4 to 240.2 ps
     - 69.7 to 103.1 ps

Clock transitions are limited to 60 ps at every pin of both trees, the nets
from the clock pins included. The models give the clock pins only the 120 ps
data limit, so set the 60 ps limit on ``clk`` and ``ring_clk`` in your own
constraints, as the flat constraint files do. The constraints model a BUFx8
with 10 fF at each clock pin. With that driver the worst transition in run 12
was 52.1 ps, at the input of a ``ring_clk`` tree buffer at SS, and the nets
from the clock pins were no worse. Drive each clock pin at least as strongly
as a BUFx8 placed next to the pin.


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
the clock pin. The ``clk`` port registers sit within 13.6 ps of that mean at
SS in run 12, against a limit of 50 ps. The maximum is the latest arrival at an
input or the time the chip needs after an output. The minimum is 0 ps on
every port in both modes. The block's own constraints time the inputs 20 ps
tighter, as described in Drivers and hold at the inputs.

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

The scan ports get 40% of their chain's clock period on each side.
``test_mode`` and ``scan_en`` are held constant in each mode and are not
timed.

Drivers and hold at the inputs
------------------------------

The block's constraints model the chip as a BUFx2 at every input, a BUFx8 at
each clock pin and 10 fF on every port, and the flat constraint files carry
the same drivers and loads. The timing models leave the drivers out, so your
timer times each port with your own driver and wire.

The constraints time the inputs for hold as if they changed 20 ps before the
mean register arrival (a minimum input delay of -20 ps, against the budgets'
0 ps), so that the block also holds when your drivers are faster than the
modelled BUFx2. On the
layout of run 12, sign-off with the modelled drivers read +10.0 ps of hold at
the inputs at FF. Timed without drivers, as the models are, and with the
20 ps lead, the inputs read -9.3 ps at FF, which is about +10.7 ps at the
0 ps minimum of the budgets. The log of the FF timing model therefore reports
a hold slack of -9.3 ps. The sessions of the TT and SS models, timed the same
way, read +1.3 ps and +20.1 ps.

The hold arcs of the models carry the block's hold requirement at every
input, independent of the lead. You must do the following:

* Time hold at every input of the block at TT and FF with the models, your
  real drivers and your extracted wires.
* Where an input misses hold, add the delay in the chip, on your side of the
  pin.
* Keep the earliest arrival at every input no earlier than the mean
  register arrival in the first clock table, which is the 0 ps minimum of
  the budgets.

The models give each output's delay for loads up to 92 fF (more on some scan
outputs) and limit its transition to 120 ps. The block's sign-off assumed 10 fF.


Grade and derates
=================

The grade tightens the kit's views for a long-life part. It is applied by
constraints/grade.tcl, copied as grade.tcl into each set of views.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Late
     - Early
   * - cells
     - 1.113
     - 0.95
   * - nets
     - 1.05
     - 0.95
   * - clock-network cells
     - 1.113
     - 0.91
   * - SRAM macros (``fakeram*``)
     - 1.166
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
fanless enclosure. Run 12 used 2,560 SLVT cells of 59,364 (4.3%), with 31.3%
LVT and 64.4% RVT, and its leakage was 1.1 mW of the 73.3 mW at TT.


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
     - Flops in each chain, run 12
   * - 0 to 13
     - ``clk``
     - 851 or 852
   * - 14, 15
     - ``ring_clk``
     - 470

The chains of run 12, traced from its final netlist, hold all 12,860 scan
flops. The order of the flops changes from run to run, so take it from the
netlist that you integrate. Each flop feeds the next from its QN output, the
only output of the kit's scan flop, so the data inverts at every flop. No
chain ends on the first stage of a synchronizer. Spare flops are left off
the chains.

Release 1.1 adds four registers on spare flops, which stay off the chains
with their scan enable and scan input tied low: ``arrived_before`` and
``header_spacing_flag`` of the header spacing flag, bit 325 of the status
snapshot and bit 325 of the status mirror. Scan neither controls nor
observes them, so the flag's logic and the bit-12 term of the ring's
holding register are not covered by scan patterns. Treat the four flops as
non-scan cells. The head's full flow scans them with the rest.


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

Run 12 holds 68 clusters, 612 cells. Every input of a cluster is tied low,
the flop's clock included, so the spare flop holds 0 and is on no clock tree.
Spare instances are named ``spare_c<column>_r<row>_<kind>_<index>``, and the
tie cell ``spare_c<column>_r<row>_tie_low``. Treat the spare flops as
non-scan cells in your test flow. A spare flop that a change puts to use is
neither scanned nor reset, and its clock pin joins a clock leaf up to 15 um
away.

An ECO stage runs between routing and the final stage. It reads the change
list flow/eco_changes.txt, checks every line against the routed database and
only then applies the changes and routes again the nets they touch. It
accepts a resize, a change of threshold flavor, a buffer, the removal of a
buffer and the use of a spare cell. The committed list is empty, and the
stage then passes the routed layout on unchanged. The hand-off views read the
stage's extraction, so they follow a change.

In its metal-only mode the stage starts from a released final layout,
accepts spare connections alone, keeps every tie cell and filler, and stops
if any instance is added, moved, removed or changed. Release 1.1 is built in
this mode on the release 1.0 layout with flow/eco_changes_1_1.txt, so its
base layers are those of release 1.0 and only wires, vias and the
connections of spare cells differ. The rules are given in the Sketch engine
specification, section Engineering changes.


Open items
==========

In run 12 every sign-off check passed but two. The record check failed
because the run was made without a sign-off record, and the gate-level
simulation check failed because signoff/pending still listed it, although
every gate-level run passed from every start on both netlists. That entry has
since been removed. The items below stay open. The first two
are kept in signoff/pending, and the others are limitations listed in the
Sketch engine design review.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - placed cells
     - 59,364 placed cells without taps against about 50,000. The
       specification's planned size is corrected to that figure.
   * - counter saturation
     - checked through the ports at RTL by ``make saturation``. Its
       gate-level run (about 10 minutes a netlist) is not run.
   * - timing models of scan shift
     - the scan port slacks from the shift models differ from sign-off's by
       up to 92 ps at SS, because the models leave out the drivers and the
       derated arrival at the reference register. The ``scan_in`` hold slack
       from the models is up to 22 ps larger than sign-off's.
   * - used spare flops
     - the four registers of release 1.1 are not scanned, see Test
