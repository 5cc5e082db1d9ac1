Run 7, first full sign-off
==========================

The frozen RTL went from synthesis to GDS with the flow of commit ``333f6ec``
(registered point query results, current-level registers in the reverse hash,
input port buffers, the changed grid via stacks) and then through
``make signoff``: the whole sign-off command in both modes at SS, TT and FF,
then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS
     - Other
   * - Placement (estimate)
     - +0.2 ps, TNS 0
     -
     - 57.6% after the tree and repair
   * - Clock tree and repair
     - +39.1 ps after routing (router extraction)
     - +8.8 ps FF
     - 6,382 + 1,651 hold buffers
   * - Detailed routing
     -
     -
     - 0 router violations, no overflow
   * - Sign-off
     - +51.5 ps func
     - +26.2 ps SS, +8.2 ps FF
     - see below

Sign-off lines from this run (figures: setup +51.5 ps, hold +8.2 ps, clock
skew 30.5 ps, clock-pin slew 31.5 ps, IR drop 0.63%, power 73.5 mW, 0 DRC
violations, 73,981 placed cells)::

   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 20 items passed
           fail final/test=workload: fails from seed2, seed3, ones: BENCH FAIL
           413.3 ns workload: ring output byte 1f at ring cycle 2 belongs to no frame
   SIGNOFF FAIL sketch_engine (not signed off): 27 passed; failed: gatesim, record

Every gate-level run failed on one cause in the bench. From an all-ones or
random start, ``ring_out_valid`` holds its power-up value until the
synchronized ring reset reaches it at the third ``ring_clk`` edge, and the
bench's ring monitor judged the bytes of the first two edges. The interface
gives the output only from that edge on, so the bench now judges ring bytes
from the fourth edge of the first reset. The record check failed because the
run was made without ``--record``.

The run before this one (the layout of run 5, through the same command) had
failed crossings with 1,286 unlisted crossings, electrical on ``ring_rst_n``
with no port buffer, and DRC on the grid's via stacks (run 6). The crossings
are now listed by scheme, every input port has a buffer, and the grid is
changed.

The project's own checks on this layout: the trunk check passes (262 trunk
nets, 10,467 um, all on M6 and M7), the SLVT share is 2.3%, the floorplan and
scan check finds 16 chains holding all 12,860 scan flops, and the four-state
reset simulation and the scan shift simulation pass. The clock slew check
fails on the two clock port nets only (68.4 ps at SS), as in run 3.

Utilization is 57.6% against 52%, and the placed count 73,981 against the
planned 50,000. Of the added cells, 8,033 are hold buffers, most of them on
scan links between flops on different leaf buffers, and about 4,950 are
repair buffers. The outline that 52% gives from this area is in the
specification, section RTL freeze.
