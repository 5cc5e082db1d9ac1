Run 6, power grid via stacks
============================

Sign-off DRC on the layout of run 5's RTL failed two rules that stock blocks do
not break:

::

   M6.W.2       637 markers
   V7.M7.EN.1    93 markers   (107 of 532 windows checked)

Both came from the grid's via stacks from the M5 straps up to the M8 straps. A
stack filled the whole 1.6 um overlap, so its M6 landing pad was 54 x 1,536 nm
against the 640 nm width limit of horizontal M6. The kit's V7 rule asks for no
M7 enclosure, while V6 keeps 11 nm of M7 at each end, so V7 got one cut more
than V6 and the end cuts stood outside their M7 pad.

The stacks now hold at most eight cuts (a 600 nm pad) and V6 and V7 are built
from the kit's via definitions, whose M7 pad encloses each cut. M6 and M7 stay
free of straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M6 pads over 640 nm (floorplan DEF)
     - 3,426
     - 0
   * - V7 cuts without M7 enclosure (floorplan DEF)
     - 6,838
     - 0
   * - Sign-off DRC violations
     - 730
     - 0
   * - Static IR drop, VDD / VSS
     - 0.38% / 0.40%
     - 0.63% / 0.61%

The drop rose, most likely because each stack now has fewer cuts, and stays under the
2% limit. The figures rest on the SRAMs' stated power (6 mW and 2 mW) and are
estimates.

Not fixed: four M5 spacing markers that the router reported on run 5 between a
memory-grid strap end and a clipped core strap stub in the 0.24 um gap between
stacked macros. The deck's M5 spacing rules do not see them (sign-off read 0),
and the run after this change had none, but the same macro positions could
bring them back.
