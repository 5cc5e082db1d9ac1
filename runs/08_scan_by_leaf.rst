Scan chains by clock leaf
=========================

The first full sign-off placed 73,981 cells against the planned 50,000, and
8,176 of them were hold buffers. Two runs in one build folder show where they
came from and what the changed flow leaves. The reference run took the
synthesized netlist of the frozen RTL through routing with the flow of commit
``8228814``, on the first outline. The leaf run took the same netlist to GDS
with the chains stitched by clock leaf, the placement change below, and the
frozen outline and spare cells that the floorplan now has. Trials on the
first outline separate the changes.

The buffers are counted by ``scripts/buffer_report.py``, which the clock tree
stage now runs. A hold cell is a scan link when its chain of buffers ends on a
scan flop's SI pin, an SRAM input when it ends on a macro pin, and a
functional path otherwise. Repair buffers are grouped by the net at the root
of their tree, and the stages print their cell count across every step.

Hold buffers on scan links
--------------------------

In the reference run, 6,845 of the 7,730 hold cells sat on 4,430 scan links,
every one of them between flops on different clock leaves. No link between
two flops of one leaf needed a cell::

   hold scan links                          6845
   hold SRAM inputs                          237
   hold functional paths                     648
   hold scan links, flops on different clock leaves    4430 links   6837 cells
   hold scan links, from a scan input port                4 links      8 cells

The chains were stitched before the clock tree in a serpentine over 24 bands
of the core. Neighbours in a band are seldom on one leaf, and the late and
early clock derates (1.11 and 0.91) apply in full to the tree cells that two
leaves do not share. The chains are now stitched after the tree. The flops of
each domain are grouped by the net on their clock pin, which behind a clock
gate is the gate's own leaf. Leaves follow each other in a serpentine by their
centre, and the flops of a leaf are taken by nearest neighbour from where the
last leaf ended. The domain split, chains of 851 or 852 flops on ``clk`` and
470 on ``ring_clk``, and the rule that no chain ends on a synchronizer's first
stage stay as they were. That rule now moves the chain's last other flop to its
end rather than swapping it. Of the 12,844 links between flops, 693 join two
leaves, 40 to 55 on each core chain.

Repair buffers
--------------

The reference placement held 15,505 buffers from the placer's own timing
repair, which runs while the cells are still being spread, and 607 from the
repair that follows on legal places. Their trees were rooted at logic and
registers (11,230 buffers after routing), at the write data of the SRAMs
(3,069), at ``scan_en`` (1,471, in a tree 25 levels deep at placement) and at
the SRAM addresses (97). With the placer's passes not kept, the repair after
placement in the leaf run found 43,290 pins over the 120 ps slew limit and 4
over a capacitance limit, and added 5,206 buffers. No pin is over a fanout limit,
since neither the libraries nor the constraints set one.

The router can also buffer against crosstalk, which no limit here asks for.
A trial with that repair turned off at placement, clock tree and routing gave
the same cells and the same slacks to 0.1 ps as the reference, so the flow
gets no such buffers and nothing was turned off.

In the reference placement the registers that drive the SRAM write data
stood 54 um from the macro pins on average, and those of row 0 west of their
macro and above it rather than in the channel. The repair of these wires fell
from 3,069 to 885 buffers with the placer's passes dropped, but the registers
are placed as before, as are the address muxes, which stood about 90 um from
their pins (61 buffers in the leaf run).

Trials on the first outline
---------------------------

Each trial took the reference run's scan netlist on the first outline through
routing. The trial stitched by leaf shares the reference placement, and the
last two were placed with the placer's passes not kept. Figures are after
detailed routing, with the router's extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cells
     - Hold cells
     - Scan link hold cells
     - Repair buffers
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - Reference
     - 73,640
     - 7,730
     - 6,845
     - 16,026
     - +30.9
     - +26.1 / +8.9
   * - Stitched by leaf
     - 67,250
     - 1,870
     - 622
     - 15,487
     - +29.5
     - +23.6 / +7.1
   * - Placer's passes not kept
     - 65,668
     - 8,662
     - 6,555
     - 6,355
     - +9.1
     - +23.5 / +9.4
   * - Both
     - 59,490
     - 2,707
     - 633
     - 6,013
     - +19.7
     - +29.9 / +9.7

Both changes are taken. Dropping the placer's passes saves about 8,000 cells.
Setup after routing was 10 ps lower in this pair of trials, which is less than
the spread of the hold margin runs below, and SRAM input and functional hold
cells rise on the paths that lost their repair buffers.

Hold margin
-----------

The margin was judged on the leaf run's placement, with runs to routing at
four values. Every run left hold positive after extraction, and the smaller
margins saved no cells, because what the clock tree stage saved the routing
stage added back. The margin stays at 10 ps.

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Hold cells, clock tree / routing
     - Hold SS / FF (ps)
     - Setup SS (ps)
   * - 10
     - 1,454 / 634
     - +31.0 / +9.7
     - +20.0
   * - 5
     - 1,431 / 668
     - +28.7 / +8.2
     - +42.6
   * - 2
     - 1,109 / 1,033
     - +29.3 / +8.4
     - +17.3
   * - 0
     - 1,055 / 1,088
     - +29.7 / +8.6
     - +42.6

Setup moved by 25 ps between these runs with the hold margin alone, so
setup differences of that size between runs are not worth reading.

Leaf run
--------

.. list-table::
   :header-rows: 1

   * - Placed cells, without taps and fill
     - Reference
     - Leaf run
   * - Synthesized cells, after sizing and rebuilt logic
     - 49,009
     - 50,148
   * - Repair buffers
     - 16,026
     - 5,460
   * - Hold cells
     - 7,730
     - 2,107
   * - Clock tree cells
     - 840
     - 882
   * - Input port buffers
     - 35
     - 45
   * - Spare cells
     - 0
     - 612
   * - Total
     - 73,640
     - 59,254

.. list-table::
   :header-rows: 1

   * - Hold cells by class
     - Reference
     - Leaf run
   * - Scan links
     - 6,845
     - 561
   * - SRAM inputs
     - 237
     - 560
   * - Functional paths
     - 648
     - 986

The functional hold cells of the leaf run are mostly in ``u_bucket_scan``
(281), ``u_list_ram`` (117), ``u_row[5]`` (109) and ``u_reverse_hash`` (98).

.. list-table::
   :header-rows: 1

   * - After routing
     - Reference
     - Leaf run
   * - Setup SS (ps)
     - +30.9
     - +20.0
   * - Setup FF (ps)
     - +308.5
     - +309.3
   * - Hold SS (ps)
     - +26.1
     - +31.0
   * - Hold FF (ps)
     - +8.9
     - +9.7

On the final netlist of the leaf run the scan shift simulation passes, 256
bits through each of the 16 chains with no mismatch, and leaves the 68 spare
flops off them. The floorplan and chain check passes on the final layout::

   PASS  scan flops have SE and SI connected (0 open)
   PASS  16 chains from scan_in[i] to scan_out[i] (0 broken)
   PASS  each chain keeps to one clock (0 mixed or untraced)
   PASS  chains hold every scan flop but the spares (12860 of 12860)
   SCAN PASS

The chain check looks for an SE connection only. Counted from the final DEF,
all 12,860 SE pins of the chain flops trace back through the buffer tree to
``scan_en``, and those of the 68 spare flops to their tie cells.

Open points
-----------

* Sign-off was not run on the leaf run. Its slacks are the router's, and the
  equivalence proof of the new netlist was not run.
* Setup after routing fell from +30.9 to +20.0 ps. Runs that differ in the
  hold margin alone spread over 25 ps, so how much of that each change costs
  is not known.
* SRAM input hold cells rose from 237 to 560 and functional ones from 648 to
  986.
* The ``scan_en`` tree still has 963 buffers and up to 21 levels. Shift runs
  at 10 ns, so its delay is no risk there, but it is not a planned tree.
* The write data registers and the SRAM address muxes are placed as before.
* The routing stage counts congestion from a report that the router writes
  only when some edge is over capacity. It then fails on a missing file or
  reads the report of an earlier run, so each run here started from an empty
  file.
* The reference run and the leaf run differ in outline as well, so only the
  trials on the first outline separate the changes of this run.
