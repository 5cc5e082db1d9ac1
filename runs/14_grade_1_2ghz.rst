Runs 20 to 23, the 1.2 GHz grade
================================

The head was taken to a core period of 833 ps with its RTL, floorplan,
grade and budgets in ns unchanged. The constraints take the period from
``CORE_PERIOD_PS``, which make sets to 833 for the head's stages.

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 46

   * - Run
     - Commit
     - What ran
     - Verdict
   * - 20
     - ``74707d7``
     - head's flow at 833 ps to placement, then the clock tree and routing
       stages, with ``make endpoints`` after each
     - every path class met after the routing stage's repair
   * - 21
     - ``74707d7``
     - ``make signoff``: flow to GDS, hand-off, whole sign-off, own checks
     - SIGNOFF FAIL, 23 checks passed; failed: slack (one hold item),
       the bench's ``test=spacing`` and what needs it (coverage, mutants,
       gatesim), rebuilt (views of 1.0 GHz still committed) and record;
       every own check passed
   * - 23
     - ``006dcaf``
     - ``make signoff`` with ``--record`` in a clean clone and an empty build
       folder, with the ECO of the report SRAM's enable
     - SIGNOFF OPEN, 24 checks passed; open only the rows of
       ``test=spacing``; every own check passed
   * - 24
     - ``7963f19``
     - ``make release`` in a clean clone and an empty build folder
     - SIGNOFF FAIL with the release bars, 25 checks passed, record 17 of 17;
       failed only on ``test=spacing``; every own check
       passed; the manifest failed the shift models at TT by 0.03 ps

Failing endpoints by class
--------------------------

The placement stage repairs slew and load but not setup, so run 20's
placement shows what synthesis and placement leave for the later repairs.
The 1.0 GHz slacks of run 11 less 167 ps had predicted the ``rpt_ready``
paths, the point query and the R2 loop near -120 ps. At placement the worst
classes were instead the nets of high fanout that the later stages buffer
(``make endpoints``, estimated wires, SS, ideal clocks):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst path
   * - bucket scan
     - 17
     - -266.0
     - ``u_epoch_control.threshold[2]`` to ``u_bucket_scan.record_valid``
   * - reverse hash
     - 544
     - -189.5
     - ``level[2]`` to ``row_test[2].field1[2]``
   * - R2 loop
     - 42
     - -157.2
     - ``u_row[1].u_update.result_q[233]`` to ``result_q[237]``
   * - epoch control
     - 24
     - -114.3
     - ``u_core_reset.stage[2]`` to ``maint_key[24]``
   * - key mix and unmix
     - 77
     - -103.4
     - ``mix_key1[9]`` to ``u_key_mix.stage3_sum[20]``
   * - ``rpt_ready`` to the report queue
     - 44
     - -59.3
     - ``rpt_ready`` to ``rpt_data[60]``
   * - point query
     - 27
     - -38.3
     - ``pair_prior[5]`` to ``change[14]``
   * - SRAM read to R1
     - 13
     - -34.1
     - ``u_row[4].u_ram`` to ``read_next_q[17]``

791 endpoints failed, 410 of them by less than 25 ps. After the clock tree
stage's repair (7,080 cells of setup repair, propagated clocks, estimated
wires) 119 endpoints were left, worst -68.3 ps in the 32-bit epoch counter,
-61.2 ps in the reverse hash, -61.1 ps in the point query and -51.3 ps at
``record_valid``. The routing stage's repair on global routes closed them
all, and the flow read +11.0 ps at SS after detailed routing. No RTL change
and no floorplan move was needed, so the restructures of the plan for the
``rpt_ready`` path, the point query and the R2 loop were not made.

The same classes on the final layout of run 21, timed on sign-off's SS
extraction by ``scripts/endpoint_slack.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Class
     - Worst (ps)
     - Endpoint
   * - ``rpt_ready`` to the report queue
     - +8.7
     - ``rpt_data[24]``
   * - header ports
     - +12.4
     - ``port_key[8]``
   * - point query
     - +13.6
     - ``change[20]``
   * - bucket scan
     - +15.1
     - ``record_valid``
   * - ``rpt_ready`` to the report SRAM
     - +20.9
     - ``u_report_ram`` ``ce_in``
   * - reverse hash
     - +34.4
     - ``bitmap[41]``
   * - epoch control
     - +35.5
     - ``remaining[31]``
   * - key mix
     - +51.5
     - ``stage2_mixed[14]``
   * - R2 loop
     - +58.4
     - ``u_row[0].u_update.result_q[187]``
   * - SRAM read to R1
     - +68.9
     - ``read_next_q``
   * - scan ports
     - +75.2
     - ``scan_in`` to a chain head

Histogram of run 20's placement slack, 25 ps bins:

::

   -275 to -250 ps       1
   -200 to -175 ps       9
   -175 to -150 ps       4
   -150 to -125 ps       8
   -125 to -100 ps      19
   -100 to  -75 ps      43
    -75 to  -50 ps      91
    -50 to  -25 ps     206
    -25 to    0 ps     410

First sign-off at 833 ps
------------------------

Run 21 took the layout of run 20 through the hand-off and the whole sign-off
command. Setup passed in both modes at every corner, worst +10.5 ps at SS
from ``rpt_ready`` to ``rpt_data[24]``. One hold item failed::

   FAIL  slack        34 of 36 items passed, 812 s
           fail hold/func/FF: -0.003384 ns (at least 0), rpt_ready to u_report_ram.u_macro/ce_in; 1 of 27434 endpoints miss
           fail hold/shift/FF: -0.003384 ns (at least 0), rpt_ready to u_report_ram.u_macro/ce_in; 1 of 26928 endpoints miss

The path runs from the port buffer through a MAJx2, an AO221x1 (both SLVT,
chosen by setup repair) and a BUFx2 to the SRAM's ``ce_in``, whose 50 ps of
hold the SRAM's early clock tap only partly pays for at FF under the early
derate of the launch clock and the late derate of the SRAM's. The routing
stage's hold repair had stopped with ``RSZ-0064`` on it, because every fix
cost the path's setup. Trials of the ECO stage on the routed database, with
the ECO stage's own timing (setup at SS and hold at FF on the pin):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change
     - Setup (ps)
     - Hold (ps)
   * - none
     - +24.1
     - -2.6
   * - BUFx2 in front of ``ce_in``
     - -13.3
     - +11.0
   * - HB1xp67 in place of the BUFx2
     - -24.8
     - +14.8
   * - AO221 to LVT
     - +11.3
     - +1.2
   * - AO221 to RVT
     - -8.2
     - +6.3
   * - MAJ to LVT
     - +15.0
     - -0.5
   * - AO221 and MAJ to LVT
     - +1.8
     - +3.4
   * - SRAM clock buffer to SLVT
     - not read at the pin
     - -0.2
   * - SRAM clock buffer to SLVT, AO221 to LVT (kept)
     - +4.0
     - +4.2

Giving the report SRAM 10 ps more clock lead in the clock tree stage was
tried as well. It mended this path, but the new run's repair left a header
port 6.4 ps short of hold at FF, so the change was not kept, and the ECO of
the last row went into ``flow/eco_changes.txt``. Sign-off of the ECO layout
in slack, clocks and electrical then passed all 36 slack items, with +0.2 ps
of setup at SS on the same path and +3.3 ps of hold at FF: the ECO stage's
timer reads this path about 4 ps more optimistic in setup than sign-off.

The same run found the locked testbench's ``test=spacing`` failing at
833 ps, at RTL and on both netlists from every start, with coverage and
mutants unable to run. The same RTL passes at 1.0 ns (the release_1_1
variant's bench, coverage at 100% of lines and 99.3% of branches, mutants 29
of 30 and 19 of 20). The cause is in the design review and in
signoff/pending.

The own checks of run 21 all passed. The worst clock slew was 59.4 ps at SS
at ``clkbuf_0__014550_/A``, the root of one gated branch, against 60 ps.

Recorded sign-off
-----------------

Run 23 ran ``make signoff`` with ``--record`` in a clean clone of commit
``006dcaf`` and an empty build folder, at six sign-off threads. The flow
rebuilt the layout of run 21 byte for byte up to routing, and the ECO stage
applied the two swaps; its final DEF and netlist equal those of a second
build of the same commit. The committed views equalled the rebuilt ones.
The verdict::

   PASS  slack        36 of 36 items passed, 713 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   OPEN  bench        14 of 15 items passed, 146 s
   OPEN  coverage     1 of 2 items passed, 114 s
   OPEN  mutants      0 of 1 items passed, 144 s
   OPEN  gatesim      20 of 22 items passed, 2866 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sketch_engine-head (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 21
     - Run 23
   * - setup slack at SS, func
     - +10.5 ps
     - +0.2 ps
   * - hold slack at FF / TT / SS
     - -3.4 / +17.0 / +28.4 ps
     - +3.3 / +17.0 / +28.4 ps
   * - setup slack at SS, shift
     - +4,712.8 ps
     - +4,712.8 ps
   * - port-register skew on ``clk`` at SS
     - 19.8 ps
     - 19.8 ps
   * - static IR drop, VDD
     - 0.70%
     - 0.70%
   * - power in the workload run
     - 79.5 mW
     - 79.5 mW
   * - placed cells without taps
     - 66,079
     - 66,079
   * - SLVT share (own check)
     - 10.3%
     - 10.3%

The lock check reads N/A in a clone, which has no locked folder beside it.
IR drop is judged at the specification's SRAM power (6 and 2 mW). At the
1.2 GHz SRAM power (7.2 and 2.4 mW) static drop, which is linear in the
currents, is at most 1.2 times that, 0.84%. That figure is an estimate, and
the SRAM figures rest on typical-only models.

The gate-level saturation bench (``make saturation-gates``) ran on the final
netlist of the same layout (sha256 ``6b621729...``, equal to run 23's) from
X in 560 s, 6,605,034 cycles, with every report as the model expects.

Every own check of run 23 passed. The three worst paths of each check, from
``scripts/report_paths.tcl`` on sign-off's parasitics::

   report_paths: func SS: setup 1 +0.2 ps from rpt_ready to u_report_ram.u_macro/ce_in
   report_paths: func FF: hold 1 +3.3 ps from hdr_key[10] to u_header_input.port_key[10]$_DFF_P_/D
   report_paths: func TT: hold 1 +17.0 ps from u_config_sync.status_data[114]$_DFFE_PP_/QN to u_config_sync.status_data[117]$_DFFE_PP_/SI
   report_paths: shift SS: setup 1 +4712.8 ps from ring_in_data[6] to u_ring_node.input_data[6]$_DFF_P_/D

Clock slew was 59.4 ps at worst (SS, ``clkbuf_0__014550_/A``, the root of
a gated branch), 44.8 ps at TT and 40.7 ps at FF, in both modes. The SLVT
share was 10.3% (6,805 of 66,079 instances), utilization 51.0%, and 186
trunk nets held 7,822 um of wire, all on M6 and M7. The four-state reset
simulation, the scan shift simulation through the 16 chains and the
floorplan and chain check passed.

Shift models against sign-off
-----------------------------

``make signoff`` writes the hand-off before sign-off runs, so run 23's
manifest could not compare the shift models with it. ``make manifest``
afterwards, on run 23's build, failed at TT by 0.03 ps::

   check_liberty: shift TT against sign-off: hold scan_in[12]: model 21.28 ps, sign-off 21.25 ps, +0.03 ps more in the model
   check_liberty: shift TT against sign-off: FAIL, 1 slacks off

The models hold the block's hold requirement at their index slews, and a
timer interpolates between them, which here gave 0.03 ps too much slack.
Every input hold table of every model is now raised by 0.5 ps (commit
``69768d0``). The hand-off written again from run 23's layout with that
commit passed its checks against the block, and the manifest passed at SS,
TT and FF, with the scan inputs' hold 0.47 to 0.78 ps below sign-off's
slack. Its views are committed (``cac6eba``), and sign-off's rebuilt check
passed 10 of 10 items on them.

Release run
-----------

Run 24 ran ``make release`` in a clean clone of ``7963f19`` and an empty
build folder, at six sign-off threads, in 85 minutes. It built the final DEF
of run 23 byte for byte. With the release bars no pending row may stand, so
the rows of ``test=spacing`` failed it::

   FAIL  bench        14 of 15 items passed, 93 s
   ERROR coverage     1 of 2 items passed, 86 s
   ERROR mutants      0 of 1 items passed, 141 s
   FAIL  gatesim      20 of 22 items passed, 2737 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sketch_engine-head (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults

Every own check passed. The manifest found the interpolation fault of the
shift models described above (``+0.03 ps more in the model`` at
``scan_in[12]``, TT), because the clone's commit came before the guard. The
guard's views were checked on run 23's build, not in a release run.

A trial of ``make signoff-1.1`` at the same commit rebuilt the 1.0 base with
its released final DEF, derived the committed change list again and passed
the 1.1 bench at 1.0 ns. Its views differ from views/release_1_1, because
the head's hand-off now writes from sign-off's extraction, so sign-off's
rebuilt check failed and the trial was stopped. Release 1.1 is built from its
own commit.
