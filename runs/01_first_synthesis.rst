Run 1, first synthesis and the row count
========================================

The whole RTL was synthesized at ``ROWS`` 6 with the functional constraints and
the grade, LVT first, from the first commit of every unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances
     - 47,028 (47,020 cells and 8 macros)
   * - Buffers and ties
     - 368
   * - Flip-flops
     - 12,104, all with a scan twin
   * - Clock gates
     - 40
   * - Area
     - 24,845 um2, of which 17,887 um2 are macros
   * - Threshold mix
     - LVT 14,007, RVT 30,776, SLVT 2,237 (4.8%)
   * - Setup slack, ideal clocks, no wires
     - +41.2 ps (``u_reverse_hash.level[0]`` to ``prefix[1].mask[23]``)

The row count stays at 6. Synthesis gives 47,000 instances against the planned
50,000 placed ones, and the first placement added taps and repair buffers that
bring it near the plan (run 2). Five rows do not fit: a column of three
256x256 macros is 252 um tall against a core of about 251 um at 52% and 1:1.5.
Four rows would need lists of 16 entries, leave six macros against the
requirement's eight, and cut about 5,000 cells, which moves the count away from
the plan rather than towards it once hold buffers are in (run 3). Seven or eight
rows would add about 3,000 cells a row and a third macro column.

The reverse hash came out at 8,600 cells against the 15,000 planned, because each
row reduces its 32-entry test once per hash value and the 16 lanes select from
those four bits. The logic is the same as a full test per lane, and the unit's
bench matched the reference model cycle for cycle. No cell was added to reach a
size.

Not run: timing with wires (run 2 placed it), and any other row count.
