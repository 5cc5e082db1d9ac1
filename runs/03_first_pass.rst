Run 3, first pass to GDS and sign-off
=====================================

The placed design of run 2 went through scan stitching, both clock trees, global
and detailed routing, fill and the GDS merge, and then through the sign-off
command's timing and layout groups and DRC and LVS. Coverage, mutants and the
gate-level runs were not part of this pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, func, SS / TT / FF
     - +38.5 / +243.3 / +317.1 ps
   * - Hold, func, SS / TT / FF
     - +22.5 / +15.3 / +8.0 ps
   * - Setup, shift, SS
     - +4,760 ps
   * - Clock latency and skew (``clk``, SS)
     - 366 ps, 33.9 ps; port skew 19.3 ps; clock-pin slew 30.3 ps
   * - Placement, grid, macros, electrical, routing, LVS
     - pass
   * - DRC
     - fail: M6.W.2 (637 markers) and V7.M7.EN.1 (93)
   * - Placed cells, cell area, utilization
     - 68,646, 9,611 um2, 57.2%
   * - Hold buffers
     - 6,904

The DRC markers sit on the small M6 and M7 patches of the power grid's stacked
vias from M5 to M8, which are already in the floorplan's DEF. The grid's via
definition is being changed at the cause.

The project's own clock-slew check fails at SS on the two clock port nets only
(68.4 ps on ``clk`` and 68.2 ps on ``ring_clk``, against 60 ps). These nets are
driven by the specification's port driver (BUFx2) with its 10 fF load, which no
cell inside the block can change. Every other clock pin is at most 52.5 ps at SS.

Most hold buffers sit in front of scan inputs (3,885 of them), because the
stitcher joins flops that hang on different leaf buffers. Together with 4,400
repair buffers they take utilization from 52% at the floorplan to 57%, and the
placed count to 68,600 against the planned 50,000.
