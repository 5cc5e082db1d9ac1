Runs 15 to 19, the head's flow and release 1.1
==============================================

The RTL gained ``STATUS`` bit 12, ``HEADER_SPACING``, and the grade became
the product of its OCV and aging derates (1.113 late on cells, 1.166 on the
SRAMs). Two layouts follow from it: the head's full flow from synthesis to
GDS, and release 1.1, a metal-only change of the release 1.0 layout on its
spare cells.

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 46

   * - Run
     - Commit
     - What ran
     - Verdict
   * - 15
     - ``cd664df``
     - head's flow to GDS in a build folder of its own, whole sign-off
       under a scratch name
     - 28 checks passed; record failed only because the scratch name has no
       record. Setup +67.2 ps at SS, hold +8.5 ps at FF
   * - 16
     - ``e944861``
     - ``make signoff`` with ``--record`` on the same head layout (final DEF
       equal to run 15's)
     - SIGNOFF PASS, 29 checks passed; the own clock slew check failed
       (63.3 ps at SS at ``clkbuf_1_0_0_clk/A``)
   * - 17
     - ``6ad65cc``
     - ``make signoff-1.1`` with ``--record``: base, change, hand-off,
       sign-off of the release_1_1 variant, own checks
     - SIGNOFF PASS, 30 checks passed, frozen included; every own check
       passed but the floorplan check's spare rule, which did not know the
       change list
   * - 18
     - ``9a28c38``
     - ``make release`` from a clean clone and an empty build folder
     - SIGNOFF PASS with the release bars, 31 checks passed, record 17 of 17
       within 2%; every own check passed; final DEF equal to run 17's
       (sha256 ``d85fda32...``); 77 minutes at 8 sign-off threads
   * - 19
     - ``748b37c``
     - ``make signoff`` with ``--record`` on the head rebuilt with repeated
       root nets
     - SIGNOFF PASS, 29 checks passed; own clock slew check passed
       (50.4 ps worst at SS); the hand-off model check failed on one arc

Release 1.1
-----------

``make base-1.0`` rebuilt the 1.0 layout from commit ``08d77ab`` in 4 min 14 s
and repeated its final DEF (sha256 ``dade1524...``) in every run. The change
list was first written from a synthesis of an earlier grade and the derived
list then differed from it (30 spares against 33), which ``make
changes-1.1`` caught; the committed list is now the derived one. Earlier
lists that tapped distant nets directly (64, 45 and 50 spares) were refused
by the ECO stage for the slew violations they added (39 at worst, up to
221.7 ps), and the patch script now reuses the outputs of repair buffers
that already carry the needed signal.

The metal-only ECO stage, on the base's final database::

   eco: 898684 instances recorded
   eco: all 898684 instances as at the start after the changes
   eco: 59 nets changed, wires of 26 removed
   eco: 0 router violations left
   eco: all 898684 instances as at the start after routing
   eco: slew, capacitance and fanout violations 0 0 0 before, 0 0 0 after

.. list-table:: Timing before and after the change (ECO stage, ps)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup, before and after
     - Hold, before and after
   * - func
     - SS
     - +44.0, +44.0
     - +30.5, +30.5
   * - func
     - FF
     - +282.5, +282.5
     - +9.4, +9.4
   * - shift
     - SS
     - +4,742.5, +4,742.5
     - +30.5, +30.5
   * - shift
     - FF
     - +4,855.2, +4,855.2
     - +9.4, +9.4

The new flops' D pins have 409.9 to 754.9 ps of setup slack and 37.9 to
84.8 ps of hold slack at the stage's corners.

Sign-off of run 17 (``-D variant=release_1_1 --record``)::

   PASS  crossings    9 of 9 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS sketch_engine-release_1_1: 30 passed; not applicable: antenna, levels, faults, record

The own checks that followed passed (clock slew at every tree pin, 52.1 ps
worst at SS; trunk layers; SLVT 4.3%; utilization 50.6%; the four-state reset
simulation; the scan shift simulation of the 1.1 netlist; chains) but one
rule of the floorplan check::

   FAIL  every spare input on a tie cell, flop clocks included (55 not: spare_c6_r00_nand2_1/A)

The rule held for a layout without a change. The check now takes the change
list and requires every spare input on a tie but those that the list
connects, and every one of those off its tie (commit ``9a28c38``). On run
17's layout it passes; it fails on the base with the 1.1 list (55 inputs
still tied) and on the 1.1 layout with a list short of one line. A first
release run at ``a63c32d`` was stopped for this fix before its own checks.

Frozen figures: 0 cells added, removed, resized or moved, 60 nets rerouted.
Setup +45.6 ps at SS, hold +29.8, +16.1 and +9.7 ps at SS, TT and FF, port
skew 13.6 ps, IR drop 0.63%, power 73.3 mW, DRC 0. The base under the new
grade read +45.8 ps of setup at SS in sign-off's timing alone, so the change
costs 0.2 ps.

Head's full flow
----------------

Run 15 took the new RTL from synthesis to GDS in a scratch build folder and
ran the whole sign-off under a scratch name: every check passed but the
record. Run 16 rebuilt the same layout in the main build folder, byte for
byte, and ran ``make signoff`` with ``--record``: SIGNOFF PASS, 29 checks.
The own clock slew check then failed at one pin::

   check_clock_slew: func SS: worst slew 63.3 ps at clkbuf_1_0_0_clk/A, limit 60 ps
   check_clock_slew: func TT: worst slew 60.4 ps at clkbuf_1_0_0_clk/A, limit 60 ps

The pin is the input of the only first-level buffer of ``clk``. The clock
tree stage moves the root buffer beside its port, and in this placement the
root net ran 155 um (130 um in release 1.0). The clock tree stage now puts a
BUFx16f halfway on a root net whose farthest load is more than 100 um away
(commit ``5750515``). On the same placement that gave 50.8 ps at SS on the
router's extraction, with setup +43.2 ps and hold +8.6 ps at FF in the stage
report. Run 19 rebuilt the head from the clock tree stage on and signed it
off with ``--record``: SIGNOFF PASS, 29 checks, setup +58.1 ps at SS, hold
+8.6 ps at FF, 67,003 placed cells without taps. The own clock slew check
then passed (50.4 ps worst at SS). The hand-off's timing model check failed
on one arc, which stays in signoff/pending::

   check_liberty: func SS: setup rpt_ready rise: block 57.66, model 60.81, off by +3.15
   check_liberty: func SS: FAIL, 1 figures off

The model is the more pessimistic, and the same arc read 1.94 ps in the
head's first layout, within the 2 ps tolerance. Its cause was not looked
into.

What was not run
----------------

The gate-level run of the saturation bench (about 10 minutes a netlist) was
not run on either layout. The own reset and scan shift simulations of run 16
were stopped when the clock slew failure was found; they ran on the rebuilt
head in run 19.
