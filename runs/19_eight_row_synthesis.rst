Run 35, the eight-row synthesis by unit
=======================================

The eight-row derivative (``SKETCH_ROWS`` 8 at 1000 ps) synthesizes flat to
62,542 cells. The plan expected about 55,300, which is the head's 49,726
plus two rows at about 2,800 cells each (Sketch engine architecture, section
"Release 3.0: an eight-row derivative at 1.0 GHz", paragraph Size, and the
specification's section "Units and pipeline"). Only the registers of the
flat netlist keep the names of their units, so this run counts the cells
by unit with a second synthesis of the same RTL, libraries, constraints and
settings in which every module is kept. The logic is still optimized across
the module borders and only then grouped into the modules. The flat netlist
of ``make synth`` stays the one that the layout takes, and the kept netlist
is only a count.

You can repeat a count with ``make unit-cells``, which takes the row count
and period that make is given and writes to
``build/unit_cells/ROWS-PERIOD``. ``scripts/unit_cells.py`` sums the cells of
each kept instance by unit. Cell counts include the SRAM macros, and areas
include the macros.

The count against the flat build
--------------------------------

In all three configurations the kept synthesis gave the flat build's cell
count, register count, area and count of every cell type exactly. The six-row
flat run at 1000 ps was made for this run in ``build/synth_1000``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 16 20

   * - Configuration
     - Flat cells
     - Kept cells
     - Registers
     - Area (um2)
   * - 6 rows, 833 ps (head)
     - 49,726
     - 49,726
     - 12,864
     - 25,330.4
   * - 6 rows, 1000 ps
     - 49,516
     - 49,516
     - 12,864
     - 25,293.1
   * - 8 rows, 1000 ps
     - 62,542
     - 62,542
     - 15,992
     - 32,676.4

Cells and area by unit
----------------------

The row units are summed over their rows. Wrappers are counted wherever
they are instantiated, so the clock gates of the row update and the reverse
hash are in the wrapper lines, not in their units.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 11 14 14 15

   * - Unit
     - Cells, 6 rows, 833 ps
     - Cells, 6 rows, 1000 ps
     - Cells, 8 rows, 1000 ps
     - Area (um2), 6 rows, 833 ps
     - Area (um2), 6 rows, 1000 ps
     - Area (um2), 8 rows, 1000 ps
   * - header input
     - 226
     - 228
     - 231
     - 41.6
     - 41.7
     - 41.8
   * - key mix
     - 1,252
     - 1,283
     - 1,298
     - 195.0
     - 196.0
     - 196.6
   * - row hash, all rows
     - 716
     - 722
     - 973
     - 98.7
     - 98.4
     - 131.8
   * - row update, all rows
     - 13,978
     - 14,081
     - 18,928
     - 2,158.2
     - 2,158.4
     - 2,883.6
   * - bucket scan
     - 5,392
     - 5,270
     - 6,890
     - 835.9
     - 823.8
     - 1,065.9
   * - reverse hash
     - 12,091
     - 11,782
     - 15,921
     - 1,882.9
     - 1,858.6
     - 2,477.6
   * - key unmix
     - 1,472
     - 1,459
     - 1,506
     - 260.2
     - 259.2
     - 262.4
   * - point query
     - 2,809
     - 2,834
     - 3,387
     - 449.4
     - 448.2
     - 522.7
   * - report queue
     - 597
     - 601
     - 605
     - 90.5
     - 91.1
     - 91.1
   * - epoch control
     - 2,278
     - 2,318
     - 2,308
     - 327.7
     - 329.2
     - 327.8
   * - ring node
     - 2,985
     - 2,982
     - 3,368
     - 483.3
     - 482.6
     - 548.7
   * - config sync
     - 2,310
     - 2,333
     - 2,800
     - 410.3
     - 411.3
     - 486.4
   * - wrappers, SRAM macros
     - 8
     - 8
     - 10
     - 17,887.2
     - 17,887.2
     - 23,391.0
   * - wrappers, SRAM wrapper logic
     - 205
     - 173
     - 243
     - 14.2
     - 12.6
     - 17.2
   * - wrappers, clock gates and sync cells
     - 123
     - 122
     - 138
     - 23.0
     - 22.9
     - 25.5
   * - wrappers, reset syncs
     - 8
     - 8
     - 8
     - 1.6
     - 1.6
     - 1.6
   * - top's own logic
     - 3,276
     - 3,312
     - 3,928
     - 170.7
     - 170.4
     - 204.7
   * - total
     - 49,726
     - 49,516
     - 62,542
     - 25,330.4
     - 25,293.1
     - 32,676.4

The top's own logic is almost all inverters (3,694 of its 3,928 cells at
eight rows). The registers are QN flops that keep the polarity of the RTL,
and the grouping leaves an inverter on a net between two modules in the top.
Most of them sit on the counts that the rows send to the bucket scan and the
point query, and on the hash masks. The SRAM wrapper logic is likewise logic
at the macro pins, such as the list SRAM's shared address select, which the
RTL writes in the top. Each row is built where it stands, so the rows differ
a little (2,334 to 2,422 cells of row update at eight rows).

Cost of a row
-------------

The cost of a row is the difference between eight and six rows at 1000 ps,
divided by two:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells a row
     - Registers a row
     - Area a row (um2)
   * - row update
     - 2,423.5
     - 663
     - 362.6
   * - row hash
     - 125.5
     - 13
     - 16.7
   * - row SRAM wrapper logic and clock gates
     - 39
     - 0
     - 3.0
   * - row units, without the macro
     - 2,588
     - 676
     - 382.3
   * - reverse hash, with its clock gates
     - 2,072.5
     - 558
     - 310.1
   * - bucket scan
     - 810
     - 162
     - 121.0
   * - top's own logic
     - 308
     - 0
     - 17.1
   * - point query
     - 276.5
     - 40
     - 37.3
   * - config sync
     - 233.5
     - 64
     - 37.5
   * - ring node
     - 193
     - 64
     - 33.1
   * - other units
     - 30.5
     - 0
     - 1.4
   * - units that scale with the rows
     - 3,924
     - 888
     - 557.5
   * - row, without the macro
     - 6,512
     - 1,564
     - 939.8
   * - row SRAM macro
     - 1
     - 0
     - 2,751.9

The plan's 2,800 cells a row is the row units alone (200 of row hash and
2,600 of row update in the specification's unit table), and those come in
under it. They measure 2,588 a row by the difference, 2,511 on average at
eight rows and 2,472 in the head. The units that scale with the row count
add 3,924 cells a row, which the plan left out, so a row costs 6,513 cells
with its macro. The eight-row count is the head's 49,726, less 210 at the
longer period, plus two such rows. That is 7,242 over the plan's 55,300
(13%).

The growth follows from the registers that the RTL keeps for each row:

- The reverse hash holds each row's list of 32 entries (a 10-bit bucket
  index and a valid bit each, 352 registers), the entry masks saved at three
  levels for the return (96), the current level's mask and 2-bit entry
  fields (96) and the two 7-bit mask fields (14), 558 in all. Each row also
  tests its 32 entries against the four hash values, hashes the 16 lanes,
  narrows its mask to the picked value and selects the fields of the next
  level, and the 16 lane results are intersected over the rows. That logic
  is about 1,500 cells a row.
- The bucket scan takes four 21-bit differences a row (84 registers) with
  their threshold compares, and carries the row's four heavy flags through
  the record, the 16-word queue and the current word (72) and the row's list
  count (6).
- The ring node stages each row's hash mask pair (64 registers) with its
  write decode, reset value and ring read select. The config sync holds the
  committed pair (64) and compares it with the staged pair for the key
  change.
- The point query captures the last and prior counts of each row (40).
- The top's inverters grow with the counts and masks that each row adds
  between the units (301.5 inverters a row).

The row update's 663 registers a row are the 256-bit read word, the 256-bit
result word, the read word's tag classes and incremented counts (92) and the
operation registers of R1 to R3. Row 0 keeps two more (its scan valid and
the scan flag before it), because the top takes the scan handshake from row
0 alone.

The area of the standard cells grows by 940 um2 a row in synthesis, about twice the
plan's 450 um2 a row after routing, so the eight-row outline's estimate of
10,400 um2 for the routed cells is likely to be short. The first placement
of the derivative measures it.

Not run
-------

The kept netlist was not placed, timed or proven equal to the RTL, because
nothing takes it beyond the count. The head's flat netlist from the changed
synthesis script was compared with ``build/synth`` and was the same byte for
byte. ``make unit-cells-r8`` does not exist yet, so the eight-row count ran
as ``make unit-cells ROWS=8 DESIGN=design_r8.json CORE_PERIOD_PS=1000``. The
unit script was seen to fail on a wrong row count, an instance of no unit
and a missing table, and the synthesis script on an unknown hierarchy
setting. No row count other than six and eight was counted.
