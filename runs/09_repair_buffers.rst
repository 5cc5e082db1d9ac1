Repair buffers at their cause
=============================

The leaf run of Scan chains by clock leaf placed 59,254 cells, of which 5,460
were repair buffers. Its placement found 43,290 pins over the 120 ps data slew
limit before repair and added 5,206 buffers to mend them::

   place: pins over the limits before limit repair: 43290 slew, 4 capacitance, 0 fanout
   place: cells 58686 to 63892 (+5206), limit repair
   buffer_report: repair trees to input port scan_en                1 trees    963 buffers
   buffer_report: repair trees to SRAM wd_in                      845 trees    896 buffers

This record finds which drivers those pins hang on and tries a fix in
synthesis and in placement for each group. Every run below was made on 4
threads, from the frozen RTL on the frozen outline. Cell counts come from the
stage logs and the buffer report, areas from ``scripts/utilization.py``, and
slacks from the router's extraction at the end of the routing stage. The net
figures come from timing queries of a replayed placement, which the flow does
not keep.

Where the slew repair comes from
--------------------------------

A replay of the leaf run's global placement, stopped before the repair (and
before the spare cells and port buffers, hence 42,439 pins rather than
43,290), gives the slew and the driver of every net. The pins fall into three
groups:

.. list-table::
   :header-rows: 1

   * - Nets over 120 ps
     - Nets
     - Pins over the limit
     - Repaired at placement
   * - Clock nets (ports and clock gate outputs)
     - 47
     - 12,910
     - no, the clock tree stage builds them
   * - ``scan_en``
     - 1
     - 12,907
     - yes, 963 buffers up to 21 levels deep
   * - Data nets
     - 2,689
     - 27,999
     - yes, about 4,500 buffers

So more than half of the count is not data at all. The data nets are not
heavy so much as long. Of the 2,689, most have few loads, and their median
half-perimeter is 54 to 63 um in every band of fanout up to 63 loads (82 um
above that). 1,247 are driven by an ``INVx1`` and 575 directly by a scan
flop's ``QN`` (``SDFHx1``). 1,041 end on an SRAM pin. On 937 of those an
``INVx1`` stands beside its write data register (1.8 um away at the median)
and drives 72 um of wire (median half-perimeter) to the macro pin.

Synthesis was told the limit. The functional constraints set
``set_max_transition 120`` on the design, which synthesis honours, and its
estimate of the latest path shows drivers sized to just under it, two
``INVx6`` with 30 and 77 loads at 109 and 112 ps. What it did not know is the length of the placed wires. Its estimate took
0.152 fF/um from the technology LEF, against the 0.173 fF/um of the
platform's ``setRC.tcl`` that placement uses, and a rough placement of its
own. Comparing the estimated and placed wire capacitance of all 52,785 data
nets after global placement gives:

.. list-table::
   :header-rows: 1

   * - Fanout
     - Nets
     - Wire, synthesis (fF, mean)
     - Wire, placed (fF, mean)
     - Placed / synthesis
     - Nets over 120 ps
   * - 1
     - 29,842
     - 0.36
     - 0.52
     - 1.45
     - 239
   * - 2 to 4
     - 18,275
     - 0.95
     - 1.42
     - 1.50
     - 1,336
   * - 5 to 15
     - 3,462
     - 2.26
     - 4.01
     - 1.77
     - 721
   * - 16 to 63
     - 686
     - 9.91
     - 10.00
     - 1.01
     - 257
   * - 64 and more
     - 112
     - 34.55
     - 34.80
     - 1.01
     - 102

On the nets that broke the limit the estimate was 11.1 fF of load and
placement gave 18.2 fF. The cells fill a sixth of the core and the macros a
third, so wires come out half as long again as synthesis expects. Nets with
16 or more register data pins are left unbuffered by synthesis on purpose and
counted as if buffered, so their load is right but their buffers belong to
placement. No pin was over a fanout limit, since none is set.

Fixes tried
-----------

Each trial ran through the clock tree stage, and some through routing. The cells below leave out the 8,218 taps and end caps.

Scan enable tree
   Placement builds ``scan_en`` as a tree before repair: the flops are split
   by place into groups, each driven by a ``BUFx12f``, and these by
   ``BUFx16f`` eight at a time, placed at the centre of their loads. Repair
   then mends only the net from the port buffer to the top of the tree.
Synthesis wire estimate
   Synthesis takes the platform's wire values and a factor of 1.5 on its wire
   estimate, the placed-to-estimated ratio above. A second trial took the
   wire values alone.
SRAM write data load
   On top of the wire estimate, synthesis takes 12.5 fF of wire (72 um at
   0.173 fF/um) on every net into an SRAM write data pin.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 8 8

   * - Run
     - Pins over slew
     - Tree and repair cells
     - Placed cells
     - Cell area (um2)
     - Setup repair cells
     - Hold cells
     - Cells after tree
     - Setup SS (ps)
   * - Leaf run
     - 43,290
     - 5,228
     - 55,696
     - 8,840
     - 309
     - 1,454
     - 58,563
     - +25.4
   * - Tree, 48 a leaf, not kept
     - 30,389
     - 4,581
     - 55,049
     - 8,823
     - 2,816
     - 1,459
     - 60,413
     - +23.8
   * - Tree, 32 a leaf, not kept
     - 30,391
     - 4,737
     - 55,205
     - 8,865
     - 1,179
     - 1,529
     - 59,027
     - +25.0
   * - Wire estimate
     - 36,938
     - 4,775
     - 55,207
     - 8,817
     - 7,299
     - 1,802
     - 65,355
     - +19.4
   * - Wire estimate and tree
     - 24,037
     - 4,123
     - 54,555
     - 8,800
     - 8,025
     - 1,288
     - 64,885
     - +18.8
   * - Wire values alone and tree
     - 27,352
     - 4,366
     - 54,915
     - 8,807
     - 8,153
     - 1,096
     - 65,213
     - +20.9
   * - Wire estimate, SRAM load and tree
     - 22,402
     - 3,060
     - 53,719
     - 8,671
     - 7,206
     - 3,128
     - 65,193
     - +10.8

Placed cells count spares and port buffers, and the cell area is that of
``scripts/utilization.py`` without spares, taps and macros. The setup
repair and hold cells are those that the clock tree stage added, and setup
is the slack at SS at its end, where TNS was 0 in every run.

Every fix cuts the repair at placement, and they add up: the tree saves about
650 cells, the wire estimate about 490 with 23 um2 less area, and the SRAM
load another 840 (1,060 fewer repair buffers for 227 more synthesized
cells). None of that survives the clock tree stage as tried.

* With any change to synthesis, the setup repair of the clock tree stage
  added 7,206 to 8,153 cells, in four runs out of four. On the unchanged
  netlist, in the leaf run and the six tree trials, it added 309 to 2,816
  cells six times and 6,622 once. Its sizing pass left 13.6 to 42.2 ps (TNS 409 to
  3,288 ps) unmet on the changed netlists, mostly at ``u_epoch_control``
  registers, where on the unchanged netlist it ended between -5.5 and
  +19.8 ps, and the buffering pass that followed rebuilt most of the
  netlist's buffering. The synthesis changes are not taken.
* The SRAM load took the repair buffers off the write data wires, and hold
  repair put 2,007 cells on the SRAM inputs in their place at the clock
  tree stage, against 376 to 602 in the other runs of the table that were
  counted, and 709 to 1,245 in the kept tree runs below. Those buffers also
  served hold.
* The tree did not last either. The clock tree and routing stages free
  ``scan_en`` so that hold repair sees the shift paths, and their setup
  repair then buffered its net anew: after routing the tree held 1,437 and
  1,169 buffers, 28 and 24 levels deep, more than the 963 of the leaf run.

The tree is therefore kept with ``set_dont_touch`` on its buffers and their
nets, so that its leaves must hold the limit after routing without help.
Four kept trees were taken to routing. The first, with 48 flops a leaf,
reached 135.6 ps at 51 SE pins after extraction, all in four leaves whose
flops spread over 79 to 153 um. Leaves are therefore also split where their
width and height together pass 40 um, which left no pin over the limit after
extraction. A 30 um bound gained nothing on the worst pin. A tree of 32 flops
a leaf that left the 46 clock gates on the net above it, because the clock
tree stage moves them, failed worse: the repair of that net left 15 pins at
up to 199 ps. The tree that is taken has 48 loads a leaf within 40 um.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 10 10 10 10 10

   * - Kept tree
     - Tree buffers
     - Placed cells
     - Cell area (um2)
     - Setup repair cells
     - Hold cells
     - Cells after tree
     - Worst SE slew after routing (ps)
   * - 48 a leaf
     - 308
     - 55,050
     - 8,823
     - 596
     - 2,479
     - 59,228
     - 135.6
   * - 48 a leaf, 40 um (taken)
     - 372
     - 55,113
     - 8,841
     - 357
     - 2,071
     - 58,664
     - 114.1
   * - 48 a leaf, 30 um
     - 420
     - 55,160
     - 8,854
     - 6,622
     - 1,817
     - 64,709
     - 117.0
   * - 32 a leaf, 30 um, clock gates above
     - 557
     - 55,299
     - 8,891
     - 1,964
     - 2,156
     - 60,535
     - 199.4

The SE slews after routing are read with the router's extracted parasitics
and ``scan_en`` free, as the routing stage times them. The worst pin of the
taken tree is the SE pin of the clock gate
``u_reverse_hash.prefix[4].u_gate.u_cell``, which the clock tree stage moved
away from its leaf. On the router's global routes, before detailed routing,
215 SE pins were over the limit at up to 145 ps. The estimate overstates
these nets, and no pin was over after extraction, but the later stages can't
mend the tree if they were.

After routing
-------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14

   * - Placed cells, without taps and fill
     - Leaf run
     - Kept tree
   * - Synthesized cells, with logic rebuilt by setup repair
     - 50,148
     - 50,124
   * - Repair buffers of limits, the ``scan_en`` tree included
     - 5,460
     - 4,790
   * - ``scan_en`` tree
     - 963
     - 378
   * - Buffers of setup repair
     - 0
     - 124
   * - Hold cells
     - 2,107
     - 2,921
   * - Clock tree cells
     - 882
     - 905
   * - Input port buffers
     - 45
     - 45
   * - Spare cells
     - 612
     - 612
   * - Total
     - 59,254
     - 59,521
   * - Cell area (um2), without spares, taps and macros
     - 9,454.5
     - 9,478.9
   * - Utilization of the core
     - 50.5%
     - 50.6%
   * - Setup WNS / TNS at SS (ps)
     - +20.0 / 0
     - +29.1 / 0
   * - Hold WNS at SS / FF (ps)
     - +31.0 / +9.7
     - +30.0 / +9.1

The tree takes ``scan_en`` from 963 buffers in up to 21 levels to 378 in
up to 8, counted from the port, and the repair buffers of limits fall by
670. The total after routing still rose by 267 cells and the cell area by
24 um2 (0.3%), because hold repair added 814 more cells than in the leaf
run: 261 at SRAM inputs, 470 on functional paths and 83 on scan links.
Whether that belongs to the tree or to the spread of the clock tree stage
(see the open points) can't be told from one run each. The buffer report of
the routed layout::

   buffer_report: route: 67739 instances, 59521 placed cells without taps and fill
   buffer_report: route: synthesis                         49335
   buffer_report: route: repair of limits                   4790
   buffer_report: route: hold repair                        2921
   buffer_report: route: clock trees                         905
   buffer_report: route: logic rebuilt by setup repair       789
   buffer_report: route: repair, placement and setup         124

Every other run taken to routing kept setup and hold positive at both
corners, with the router's extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - Cell area (um2)
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - Tree, 48 a leaf, not kept
     - 61,209
     - 9,456.6
     - +14.5
     - +31.3 / +9.5
   * - Tree, 32 a leaf, not kept
     - 59,547
     - 9,386.2
     - +36.0
     - +28.5 / +9.2
   * - Wire estimate and tree, not kept
     - 65,231
     - 9,663.4
     - +15.2
     - +27.7 / +9.8
   * - Kept tree, 48 a leaf
     - 60,352
     - 9,464.3
     - +44.3
     - +29.9 / +10.2
   * - Kept tree, 48 a leaf, 40 um
     - 59,521
     - 9,478.9
     - +29.1
     - +30.0 / +9.1
   * - Kept tree, 48 a leaf, 30 um
     - 65,467
     - 9,722.0
     - +44.2
     - +30.7 / +10.0

The equivalence check proves the placed netlist of the kept tree equal to
the RTL with ``scan_en`` held at 0, so the tree itself is outside the proof.
The placed netlist of the wire estimate and tree run was proved as well.

Open points
-----------

* The setup and hold repairs of the clock tree stage decide the cell count.
  On the unchanged netlist, between runs whose placements differ by a few
  hundred cells, they added 309 to 6,622 and 1,454 to 2,479 cells. In one
  run the sizing pass had met every end and the repair went on to add 1,464
  buffers. Until that spread is narrowed, no placement or synthesis change
  of under about 2,000 cells can be judged after routing from one run. These
  stages were not changed here.
* The slew repair at placement is still about 4,250 buffers on data nets.
  Its cause, wires half as long again as synthesis expects, is not mended,
  because every synthesis change tried cost more at the clock tree stage
  than it saved. A synthesis that reads the floorplan would know the macro
  pins and the spread, but the floorplan is made from the synthesized
  netlist, so that needs the outline written before synthesis.
* The write data registers still stand far from their SRAM pins, and moving
  them was not tried. The trial above shows that their repair buffers also
  carry hold, so fewer buffers there may only move cells into hold repair.
* The kept tree cannot be repaired by the later stages. Its margin after
  extraction is 5.9 ps (114.1 ps at the worst pin), and the router's global
  routes overstate its slew. Sign-off's electrical check was not run on it.
* The scan shift simulation and the floorplan and chain check of the final
  layout were not run on the new tree. The check at placement passes, with
  SE connected on every scan flop.
* Sign-off was not run on any of these layouts. Slacks are the router's.

Decision
--------

The kept tree is not taken into the flow. It left the placed count where it
was (59,521 against 59,254), its slew margin after extraction is 5.9 ps with
no later stage allowed to mend it, and sign-off's electrical check never ran
on it. The flow keeps the repaired ``scan_en`` net of the leaf run, whose
slew sign-off checks in every mode. The synthesis script is unchanged.
