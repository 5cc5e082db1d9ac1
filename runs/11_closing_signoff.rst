Runs 12 to 14, closing sign-off and release
===========================================

The closing layout is the frozen RTL on the frozen outline with spare cells,
scan chains stitched by clock leaf after the tree, the clock pins driven by
BUFx8 and the inputs timed for hold 20 ps ahead of the edge. Three runs built
it from a clean export of the repository, each from an empty build folder at
the pinned thread counts, and each gave the same final DEF (sha256
``dade1524...``):

.. list-table::
   :header-rows: 1
   :widths: 8 16 30 46

   * - Run
     - Commit
     - What ran
     - Verdict
   * - 12
     - ``940e9de``
     - flow to GDS, whole sign-off command, own checks afterwards
     - SIGNOFF FAIL, 27 passed: gatesim only because its pending row was
       still listed, record because no record existed
   * - 13
     - ``c67352a``
     - ``make release`` with ``--release --record``, then sign-off with
       ``--record`` alone on the same build
     - SIGNOFF PASS, 29 checks passed, with the figures written to
       runs/signoff.csv; the own checks of the first attempt passed
   * - 14
     - ``08d77ab``
     - ``make release`` from a clean clone
     - SIGNOFF PASS with the release bars, 30 checks passed, the record
       check within 2% of runs/signoff.csv; own checks passed

Run 12 is the first whole sign-off on the frozen outline. Every check passed
but two. The gate-level check passed all 20 runs (synthesized and final
netlists, three random starts and all ones) and failed only on the rule that
a pending row must name a real failure. Its row was then removed::

   FAIL  gatesim      20 of 21 items passed, 3907 s
           fail pending/*: nothing fails under the pending row sketch_engine:gatesim: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sketch_engine (not signed off): 27 passed; failed: gatesim; open: record

The first attempt of run 13 asked for the release bars and the record in one
run, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). The release target now
runs the release bars alone, and the record came from a second sign-off run
on the same build. The own checks of that first attempt ran and passed.

Worst paths
-----------

Slack of the three worst endpoints of each check, on sign-off's parasitics of
run 12, from ``scripts/report_paths.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 66

   * - Mode, corner
     - Check
     - Slack (ps)
     - Start and end
   * - func SS
     - setup
     - +47.8, +52.6, +55.2
     - ``rpt_ready`` to ``u_report_queue.rpt_data[24]``;
       ``u_point_query.pair_prior[5]`` to ``u_point_query.change[15]``;
       ``rpt_ready`` to ``u_report_queue.stored[2]``
   * - func SS
     - hold
     - +29.9, +31.2, +31.3
     - ``u_row[4].u_update.read_next_q[47]`` to ``read_next_q[48]`` (SI);
       ``u_point_query.change_key[17]`` to ``report_data[6]`` (SI);
       ``u_report_queue.buffer_data[39]`` to ``buffer_data[22]`` (SI)
   * - func FF
     - setup
     - +284.2, +299.5, +309.5
     - ``rpt_ready`` to ``u_report_ram.u_macro/ce_in``, to
       ``u_report_queue.rpt_data[24]`` and to ``u_report_queue.stored[2]``
   * - func FF
     - hold
     - +9.7, +9.9, +9.9
     - ``u_row[4].u_update.read_next_q[47]`` to ``read_next_q[48]`` (SI);
       ``u_bucket_scan.list_data[41]`` to ``list_data[38]`` (SI);
       ``u_report_queue.buffer_data[39]`` to ``buffer_data[22]`` (SI)
   * - shift SS
     - setup
     - +4,741.7, +4,742.0, +4,742.5
     - ``ring_in_data[0]``, ``ring_in_data[5]`` and ``ring_in_valid`` to
       their ``u_ring_node`` input registers
   * - shift SS
     - hold
     - +31.2, +31.3, +31.4
     - ``u_point_query.change_key[17]`` to ``report_data[6]`` (SI);
       ``u_report_queue.buffer_data[39]`` to ``buffer_data[22]`` (SI);
       ``u_bucket_scan.list_data[41]`` to ``list_data[38]`` (SI)
   * - shift FF
     - setup
     - +4,853.4, +4,853.6, +4,853.9
     - as at SS
   * - shift FF
     - hold
     - +9.9, +9.9, +10.0
     - ``u_bucket_scan.list_data[41]`` to ``list_data[38]`` (SI);
       ``u_report_queue.buffer_data[39]`` to ``buffer_data[22]`` (SI);
       ``u_point_query.change_key[17]`` to ``report_data[6]`` (SI)

The script's shift mode misses the registers behind clock gates, because the
timer passes no rising edge through a gate whose test enable is held high.
Sign-off times them, and read +29.9 ps at SS and +9.7 ps at FF in shift on the
``read_next_q`` link above, the same as in func.

Clocks, buffers and area
------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, mean
     - ``clk`` skew
     - ``ring_clk`` insertion, mean
     - ``ring_clk`` skew
     - Worst clock slew
   * - SS
     - 350.4 ps
     - 35.2 ps
     - 148.7 ps
     - 16.5 ps
     - 52.1 ps
   * - TT
     - 262.2 ps
     - 25.0 ps
     - 111.6 ps
     - 15.4 ps
     - 48.4 ps
   * - FF
     - 212.0 ps
     - 20.8 ps
     - 90.6 ps
     - 14.7 ps
     - 48.4 ps

These are the functional mode's figures from the clock slew check, on
sign-off's parasitics. Every pin of both trees, the port nets included, is
within 60 ps at every corner in both modes. Port-register skew is 13.6 ps on
``clk`` at SS (limit 50 ps).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Placed standard cells (buffer report of the final DEF)
     - Run 7
     - Run 12
   * - hold cells
     - 8,176
     - 2,195
   * - of which on scan links
     - most
     - 565
   * - of which at SRAM inputs, on functional paths
     -
     - 562, 1,068
   * - repair buffers for slew and load
     - about 4,950
     - 5,447
   * - clock tree buffers, spare cells, port buffers
     -
     - 882, 612, 45
   * - placed standard cells, without taps
     - 73,981
     - 59,364
   * - utilization
     - 57.6%
     - 50.6%

Of the repair buffers, 963 sit on ``scan_en``, 875 on the SRAM write data and
3,470 on other logic.

Other figures of run 12: IR drop 0.63% on VDD and 0.60% on VSS, power
73.3 mW (62.9 mW in the macros), 0 router violations, DRC 0 violations, LVS
pass, SLVT 4.3%, trunks on M6 and M7 only (229 nets, 9,686 um), die
56,278 um2 at 1.494. The bench took 500.4 headers per 1,000 cycles.

What was not checked
--------------------

The deck ran on a sample of 116 of the die's 580 windows. The SRAMs are black
boxes in DRC and LVS, and their timing rests on a typical-only model. Run 12
used the bench of commit ``940e9de``. The two phases added after it (stale
counts after a clear, lane compares at every list position) first ran at
gate level in runs 13 and 14.

Release run
-----------

The sign-off lines of run 14, in the order the checks ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        14 of 14 items passed, 78 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  crossings    8 of 8 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  rtl          6 of 6 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 305 s
   PASS  parasitics   3 of 3 items passed, 403 s
   PASS  electrical   13 of 13 items passed, 403 s
   PASS  slack        36 of 36 items passed, 405 s
   PASS  corners      11 of 11 items passed, 405 s
   PASS  grid         7 of 7 items passed, 454 s
   PASS  placement    4 of 4 items passed, 463 s
   PASS  constrained  19 of 19 items passed, 792 s
   PASS  exceptions   3 of 3 items passed, 792 s
   PASS  clocks       16 of 16 items passed, 793 s
   PASS  sdc          23 of 23 items passed, 793 s
   PASS  power        4 of 4 items passed, 1076 s
   PASS  macros       11 of 11 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  routing      6 of 6 items passed, 2008 s
   PASS  gatesim      20 of 20 items passed, 2053 s
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  mutants      2 of 2 items passed, 2168 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_headers_per_kcycle=500.4 synth_cells=49803 die_area_um2=56278 core_area_um2=55237 cell_area_um2=9522.4 wire_length_um=4.7129e+05 power_mw=73.297 period_ns=1 setup_slack_ns=0.047801 hold_slack_ns=0.009709 timed_endpoints=55043 exceptions=12 excepted_endpoints=8880 max_delays_ns=11 die_aspect=1.4942
   SIGNOFF PASS sketch_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The first lines of its hand-off manifest, without the tool version line::

   commit 08d77ab6f4cdd5c3c49c5cc00de30f74f09c385d
   tree clean
   run /var/cache/sketch_work/rel2/main/build/flow, final stage 40c72c244aa84c92
   parasitics one RC corner in the kit, so the three SPEF files are the same extraction
   sign-off PASS on this GDS
   checks pass

The whole target took 58.6 minutes (sign-off at eight cores), and its own
checks passed: trunk layers, SLVT share, utilization, clock slew at every
tree pin in both modes at SS, TT and FF, the worst path reports, the
four-state reset simulation (XPROP PASS), the scan shift simulation (SCAN
PASS, 16 chains) and the floorplan and chain check.
