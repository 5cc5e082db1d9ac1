==================
Release notes, 1.0
==================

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
========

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
=======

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
=================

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
