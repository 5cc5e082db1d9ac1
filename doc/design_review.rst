=============
Design review
=============

The plan of the sketch engine was reviewed against the customer's
requirements before design work began. The reviewers worked concrete cases
through it and recomputed its budgets, and each finding below was shown by
a failing case. The fixes are part of the Sketch engine specification and
the Sketch engine interface. Tests are named by their testbench run.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a registered ``rpt_ready``, the output registers act on the
       ready of the previous cycle. A one-cycle ready pulse makes the sink
       take the same report twice, and a falling ready loses the next one.
     - high
     - ``rpt_ready`` is the one port with logic before its flop. It drives
       the output load enables and the buffer pop in its own cycle, with
       about 470 ps of budget.
     - ``test=reports``
   * - DR-2
     - With both ring ports registered, a node delays a byte by two cycles,
       not one. The head byte has left before the address is decoded, so
       a refused write could not be flagged anywhere.
     - medium
     - Two ``ring_clk`` cycles a node. A trailing status byte carries
       error and refused, filled in by the owner, and every staging write
       during a pending commit is refused.
     - ``test=ring``, ``test=commits``
   * - DR-3
     - Framing by byte count takes the tail of one frame and the head of
       the next as a frame when a node leaves reset in mid-frame, or after a
       cut-short frame. It can write a data byte into ``COMMIT`` and pass
       the fragment on.
     - high
     - Frames are separated by a gap and start only after one. A node
       leaving reset passes nothing on until it has seen a gap.
     - ``test=ring``
   * - DR-4
     - At 4 rows, a full list gives 4,000 to 15,000 false candidates, and
       their queries alone take 250,000 to 990,000 cycles against a
       500,000-cycle epoch.
     - high at 4 rows, none at 6
     - The decode budget is checked at every allowed row count. Four rows
       are accepted only with 16 list entries a row.
     - decode budget run of the reference model, ``test=overrun``
   * - DR-5
     - A key that falls from 1,000 packets to none gives a negative
       ``last - prior`` in every row. A signed compare never lists it.
     - medium
     - The scan and the point query compare the magnitude of the change,
       and the report keeps its sign.
     - ``test=change``
   * - DR-6
     - A counter that steps from 0x000000FF to 0x00000100 between two data
       bytes of a read is returned as 0x000001FF.
     - medium
     - The owner copies the register when the address byte arrives and
       sends all four data bytes from the copy.
     - ``test=ring``
   * - DR-7
     - A mix key committed in mid-epoch moves every key to new buckets.
       Steady keys are reported twice, the lists overflow, and a running
       decode mixes old lists with new masks.
     - medium
     - Masks and keys load only from a commit while the engine is
       disabled, and that commit starts the init sweep. Threshold and
       epoch length act at the next close. Disabling abandons a decode.
     - ``test=commits``
   * - DR-8
     - A synchronous reset does not reach the clock-gated configuration
       shadow, which keeps X or the old configuration through a reset.
     - medium
     - Every clock gate's enable includes its domain's reset. Valid bits
       and state machines are not gated.
     - four-state reset simulation, ``test=resets``
   * - DR-9
     - A header every two cycles leaves no idle slot, so the scan never
       runs. After 16 closes an untouched bucket's tag aliases and an old
       count turns into a false heavy change. A goal of 481 also misses an
       exact line-rate run (480.77).
     - high
     - The engine takes a header in every slot for any length of time
       without loss. The tag is protected by the held close (second review,
       case 1). The figure is headers applied per 1,000 cycles at one
       offered every two cycles, with a goal of at least 480.7.
     - ``test=workload``, ``test=saturate``
   * - DR-10
     - A column of four row macros is 336 um tall, against a core of about
       291 um at 7 rows and 307 um at 8.
     - medium
     - Macro placement takes ``ROWS``. Seven and eight rows add a third
       column of one or two macros beside the east strip.
     - floorplan check in CI
   * - DR-11
     - Hold buffers on the 1,744 SRAM inputs (5,200 to 8,700 cells), scan
       flops and routing growth push an outline frozen on synthesized area
       to 54 to 58% utilization.
     - medium
     - SRAM clock pins are tapped about 40 ps early. The outline is fixed
       from the routed cell area of the first full pass.
     - first full flow run, recorded in runs/

The review also noted that M5 and M7 run north to south, so every east to
west crossing of a macro column is on M6. The specification says so.


Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sustained full-rate traffic starves the scan, so the age of the
       oldest unrolled word triggers the init sweep. The sweep drops
       headers and erases the counts.
     - high
     - A close is held until the scan of the previous close is complete,
       so no tag can alias and no sweep is started by age.
     - ``test=saturate``
   * - 2
     - After every enable or clear, the first decode compares a full epoch
       with an empty one, so steady traffic is reported as heavy changes.
     - medium
     - Warm-up. The first close after an init sweep rolls every bucket
       but lists and decodes nothing.
     - ``test=warmup``
   * - 3
     - An asynchronous reset assertion reaches synchronous-reset registers
       between clock edges and can change the staging registers while the
       core copies them, tearing a commit.
     - high
     - The reset synchronizer synchronizes assertion as well as release,
       so a reset acts only on a clock edge.
     - ``test=resets``, clock-domain crossing check


Review of later architecture changes
====================================

The changes made to the plan after its second review (the held close, the
warm-up, the reset synchronizers, the list depth at 4 rows and the commit
rules) were reviewed against the customer's requirements alone. Five faults
were found, each shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Traffic with no idle slot holds a close, and the held epoch stretches
       to 5 ms. The next decode compares it with a 0.5 ms epoch and reports
       steady keys as heavy changes.
     - high
     - Full-epoch rule. A close decodes only when the epoch that it ends and
       the one before were both full, not held, and of the same length.
       Other closes are counted in ``DECODES_SKIPPED``.
     - ``test=saturate``
   * - 2
     - After a clear while enabled, the warm-up close can end a partial
       epoch, and a held close released by the sweep can end an epoch of
       almost no length. The second close then compares a full epoch with a
       partial one.
     - high
     - The epoch timer restarts at the end of every init sweep, and a sweep
       cancels a held close. The full-epoch rule covers the rest.
     - ``test=warmup``
   * - 3
     - A change of ``EPOCH_LENGTH`` in service gives one decode that
       compares a 2.0 ms epoch with a 0.5 ms one, with false reports.
     - high
     - The full-epoch rule requires the same ``EPOCH_LENGTH`` for both
       epochs, so that decode is skipped.
     - ``test=commits``
   * - 4
     - The ring-side copy of the core reset lags by up to three
       ``ring_clk`` cycles. A commit written in that window is accepted by
       the ring node and lost in the core, and a refusal right after the
       reset cannot be seen.
     - high
     - A commit completes only on the core's acknowledge. Otherwise it is
       aborted, ``CLEAR`` and ``CLEAR_FLAGS`` stay in staging, and
       ``COMMIT_ABORTED`` (``STATUS`` bit 11) is set. ``CORE_IN_RESET``
       (bit 10) can be read, and commits are refused while it is 1.
     - ``test=resets``, ``test=ring``
   * - 5
     - A commit during the init sweep that an enable started has no defined
       outcome.
     - medium
     - It counts as a commit while disabled. It loads every field, restarts
       the sweep, and ``ENABLE`` takes its value.
     - ``test=commits``

The review also worked the scan of 16,384 cycles and the decode within a
0.5 ms epoch (no close is held at the required idle rate), the tag distance
under held closes (at most 1 at every close), the header capacity of
484.4 million a second against the 481 million required, the 20-bit counts
in a 2 ms epoch (no saturation), the list depth of 16 at 4 rows (needed and
sufficient) and the 80 ns reset against every 2- and 3-flop synchronizer,
and found each of them sound.


Review of the physical plan changes
===================================

The changes made after RTL freeze (the clock port drivers, the frozen
outline, spare cells, scan chains stitched by clock leaf after the clock
tree, placement repair, the ECO stage and the hand-off views) were reviewed
against the customer's requirements and a note of the changes alone. Nine
faults were shown, each by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The timing views leave the port drivers out. Without them the
       inputs read -4.9 ps of hold at FF on the routed layout, so a chip
       that drives the headers or the ring harder than BUFx2 misses hold.
     - high
     - The inputs are timed for hold 20 ps ahead of the edge (minimum
       input delay -20 ps, tighter than the budget). On the next layout
       the inputs read +10.0 ps with drivers, and about +10.7 ps without
       them at the budget's 0 ps.
     - sign-off slack at FF, the hand-off timing model check
   * - P-2
     - With the hold and repair buffers gone, the routed area may fall
       under the 50% floor of the floorplan check on the frozen outline.
     - medium
     - None needed. The outline stays frozen and utilization is measured:
       50.6% on the routed layout.
     - floorplan check, utilization script
   * - P-3
     - The clock pins are on M5, so the nets from the pin to the root
       buffer might route on low metal outside the trunk rule.
     - medium
     - None needed. The trunk is traced from the clock port, so the port
       net and the port buffer's output are trunk nets, routed on M6 and
       M7 and checked as such.
     - trunk layer check
   * - P-4
     - The views are SS, TT and FF. An SS hold view seemed missing, and
       input arcs might lack the derates.
     - medium
     - None needed. Each view holds setup and hold arcs of its corner with
       the grade, and the check compares every arc kind with the block's
       own derated timing within 2 ps or 0.5%. It failed on a setup arc
       moved by 10 ps.
     - hand-off timing model check
   * - P-5
     - The timing views are written in the functional mode, with
       ``scan_en`` held at 0, so the scan ports have no arcs and the chip
       cannot time scan shift from them.
     - medium
     - Fixed in release 1.1. The hand-off set holds shift models at SS, TT
       and FF, timed with the clock gate's falling arc mended so that the
       registers behind the gates are timed. The model check requires arcs
       on every scan port and compares them with sign-off's shift slacks.
     - hand-off timing model check
   * - P-6
     - A metal-only change through the ECO stage can also resize, swap or
       add cells, which changes the base layers, and nothing refuses it.
     - medium
     - Fixed in release 1.1. The stage's metal-only mode refuses every
       kind but spare connections while it checks the list, keeps tie
       cells, runs no legalizer and compares every instance with the start
       after the edits.
     - ECO stage, sign-off's frozen check
   * - P-7
     - The change list is read by the main flow, so a change after
       sign-off would alter what the frozen flow builds.
     - medium
     - The list serves closure and is empty when nothing is left. A change
       asked for after sign-off is kept apart, as the requirements ask,
       with its own configuration.
     - ECO run record
   * - P-8
     - A spare flop used in an ECO is neither scanned nor reset, and its
       clock joins a leaf up to 15 um away.
     - low
     - The integration notes say so. Clock slew is measured at every tree
       pin on the final layout, which comes after the ECO stage.
     - clock slew check
   * - P-9
     - Some counts in the note did not add up, the SRAM figures rest on a
       typical-only model, and the 1.11 late derate is the sum of 5% and
       6% rather than their product (1.113).
     - low
     - Counts are taken from the run records. The SRAM figures are marked
       as estimates. From release 1.1 the grade multiplies its derates
       (1.113 on cells, 1.166 on the SRAMs).
     - run records

The review also recomputed the outline on the site grid, the strip and
column widths, the pin counts on each edge against the keep-out, the spare grid
and its area, the chain lengths (12,860 flops in 16 chains) and the hold
derates, and found them sound.


Review of the release 1.1 change
================================

The change of release 1.1 (the ``HEADER_SPACING`` flag, its metal-only
build on the spare cells of the 1.0 layout, the product grade, the shift
timing models and the counter saturation run) was reviewed against the
customer's requirements and a note of the change alone, without the
repository. Twenty-one findings were raised, each with its failing case.
Several depend on how 1.0 was built and are answered from the design.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - Q-1
     - If the enables of the status snapshot and the mirror were clock
       gates, a spare flop on the nearest ungated leaf would capture every
       edge, and the mirror bit would cross unsynchronized.
     - high
     - Not the case. Both registers take their enables on D (only the
       configuration loads and the key pipeline are gated), so the patch
       cone holds the enable, and the patch script checks each patched
       register against the new synthesis.
     - equivalence, sign-off's equiv and rtl checks
   * - Q-2
     - A flag flop on a leaf behind a clock gate would miss headers while
       that gate is off.
     - high
     - The patch script skips leaves behind a clock gate.
     - ``test=spacing`` in sign-off's gate-level runs of the 1.1 netlist
   * - Q-3
     - The product grade adds about 0.3% to the frozen 1.0 paths, which
       a metal-only change cannot resize.
     - high
     - Measured. Under the product grade the 1.0 layout reads +45.8 ps of
       setup at SS in sign-off's timing, and release 1.1 +45.6 ps (run 17),
       so no frozen path needs a resize.
     - ECO stage timing, sign-off of release 1.1
   * - Q-4
     - Taps on existing nets slow 1.0 paths whose drivers cannot grow.
     - medium
     - The patch reuses outputs of repair buffers where it can, and the
       ECO stage refuses a list that adds slew, capacitance or fanout
       violations or lowers a negative slack.
     - ECO stage, sign-off timing
   * - Q-5
     - A new sink can push a clock leaf past 60 ps, and a buffer in the
       clock path would make a trunk on low metal.
     - medium
     - No buffer is added in a clock path. Each spare flop joins its leaf
       net directly.
     - clock slew check at every tree pin, trunk layer check
   * - Q-6
     - The four new flops are off the scan chains, so the flag logic and
       the bit-12 patch of the holding register are not scan-tested.
     - medium
     - Accepted for release 1.1. The integration notes give the four flops
       and the untested logic. The head's full flow scans them.
     - integration notes
   * - Q-7
     - A core reset might clear the mirror's other flags and leave bit 12.
     - medium
     - Not the case. A core reset clears the whole snapshot, bit 12
       included, and the bench reads 0 after it.
     - ``test=spacing``
   * - Q-8
     - Name-based constraints, crossing rules and register maps miss the
       spare flops.
     - medium
     - The release 1.1 configuration lists the spare pair as a crossing
       of the snapshot. Sign-off's equivalence matches renamed registers.
     - crossings, equiv
   * - Q-9
     - Sign-off could simulate the new synthesis instead of the patched
       netlist.
     - medium
     - Sign-off's gate-level runs read both, the final netlist from the
       1.1 layout.
     - gatesim
   * - Q-10
     - A cone scattered over distant spares can break slew or setup.
     - medium
     - The script reuses equal nets of the base and picks spares near the
       cone's inputs. The longest estimated connection is 23.2 um.
     - ECO stage, sign-off electrical and slack
   * - Q-11
     - With idle slots an epoch of 2.1 million cycles might never saturate.
     - medium
     - The run sends 1,060,000 headers of one key in an epoch of 2,200,000
       cycles, past 2^20 - 1, and the reported changes show whether a count
       wrapped. A wrapping counter fails it.
     - ``make saturation``
   * - Q-12
     - Without tests, simple faults of the flag would survive.
     - medium
     - ``test=spacing`` caught six of seven hand-made faults of the flag.
       A clear that wins over an event in its own cycle is not caught,
       because the clearing cycle is not visible at the ports.
     - ``test=spacing``, listed in the release notes
   * - Q-13
     - The clearing cycle cannot be placed from the ports.
     - low
     - The bench steps a pair across the clearing commit and requires
       exactly one change from clear to set.
     - ``test=spacing``
   * - Q-14
     - The change edits the head's RTL rather than a patch in eco/.
     - medium
     - Both. The head carries the new RTL, and release 1.1 takes the 1.0
       commit's files with the patch in eco/release_1_1 applied to a
       copy, which must equal the head's RTL.
     - make targets of release 1.1
   * - Q-15
     - Shift timing could be vacuous behind the clock gates.
     - medium
     - Sign-off times them, and the hand-off and own reports now do too,
       with the same endpoint counts.
     - sign-off slack, hand-off timing model check
   * - Q-16
     - Antenna repair would need new cells.
     - low
     - The kit has no antenna rules, and sign-off reads none.
     - sign-off antenna
   * - Q-17
     - ECO routing might enter the keep-out or change frozen layers.
     - low
     - The keep-out is an obstruction in the database, which the router
       keeps. Sign-off's frozen check keeps base layers, pins and outline.
     - frozen, routing
   * - Q-18
     - The base checksum could change with a tool version or thread
       count.
     - low
     - Thread counts are pinned, and the base target names the 1.0 commit,
       whose tool versions are recorded with it.
     - base target
   * - Q-19
     - The views of release 1.1 might not come from the ECO run.
     - low
     - The hand-off of release 1.1 is written from its own final database.
     - sign-off rebuilt check
   * - Q-20
     - A patch term with only the address decode would corrupt other
       frames.
     - low
     - The term is the difference of the new function with the new bit at
       1 and at 0, so it carries every load qualifier.
     - equivalence, ``test=spacing`` at gate level
   * - Q-21
     - The outcome of a spacing violation is unbounded.
     - low
     - Open by the requirements, which leave the outcome unspecified. The
       flag only reports it.
     - none


Review of the 1.2 GHz grade
===========================

The plan of release 2.0 (the head closed at 833 ps on new base layers, with
every port behaviour, memory, budget in ns and the grade kept) was reviewed
against the customer's requirements, the released repository and the slacks
of run 11, recomputed at 833 ps. Three faults were shown, each by a failing
case, and the minor points below were raised.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - G-1
     - Run 11's worst endpoints, ``rpt_ready`` to ``rpt_data[24]`` and to
       ``stored[2]``, were about 120 ps short at 833 ps by that run's
       slack. A registered ready behind a skid entry would repeat a
       report: with ``rpt_valid`` high, ready low in cycle k and high in
       k+1 and k+2, report A transfers at the end of k+1 and again at
       the end of k+2. The draft also missed the path from ``rpt_ready``
       to the report SRAM's ``ce_in``, whose budget is 313 ps.
     - high
     - The zero-cycle ready stays, and no RTL changed. Setup repair at
       833 ps met both paths (sign-off +10.5 ps at ``rpt_data[24]``,
       run 21). The ``ce_in`` path then missed the SRAM's hold at FF by
       3.4 ps, which the ECO stage mends with two threshold swaps
       (+0.2 ps of setup and +3.3 ps of hold, run 23).
     - ``test=reports`` at RTL and in sign-off's gate-level runs,
       sign-off slack at 833 ps (runs 21 and 23)
   * - G-2
     - ``row_update`` already computes the read word's tag class and
       increment in R1, and a read-to-write-back latency of four writes
       in phase A of the slot after next, when that slot reads, so a write
       and a read meet on the single port in every slot at full rate.
     - high
     - Latency stays at three cycles. The R2 loop met at 833 ps without
       the registered class of the forwarded bucket (+58.4 ps at SS, run
       21, own timing on sign-off's extraction), so that change was not
       made.
     - sign-off slack, ``test=workload`` and the repeated-key runs
   * - G-3
     - ``u_point_query.pair_prior[5]`` to ``change[15]`` read +52.6 ps in
       run 11, about -114 ps at 833 ps, and no step of the draft covered
       it.
     - medium
     - Setup repair met it at 833 ps (+13.6 ps at SS from ``pair_last`` to
       ``change``, run 21, own timing on sign-off's extraction). The
       four differences beside the compares were not needed and not
       built.
     - sign-off slack, ``test=change`` and ``test=decode``

The review also corrected the draft's saturation premise. At 400 Gb/s a
2 ms epoch holds at most 961,538 headers, so only a source that fills every
slot saturates a bucket, after 1.75 ms at 1.2 GHz, and two saturated epochs
report nothing rather than a clipped change. The specification, section
Memories and the bucket format, states both. It noted that run 2 had found a
narrower west strip 10 to 30 ps slower, so the floorplan was left as it was
unless the failing paths' cells called for a move. None did, because every
class met after the routing stage's repair. The scan port budgets are
40% of the period in every mode, 333 ps each side in ``func`` at 833 ps, and
met with +75.2 ps (run 21).

The testbench's ``test=spacing`` run failed at 833 ps. It waited 150
``clk`` cycles after a commit frame before it sent a pair of headers and
read ``STATUS``, and expected the init sweep that the commit starts to be
running. The commit acts 10 to 20 ``clk`` cycles after the ring edge at
which the node samples the frame's status byte, six ``ring_clk`` cycles
into the frame, and the status mirror can be 10 ``ring_clk`` cycles old, so
at 833 ps the read saw the status from before the sweep. The engine
behaved as the Sketch engine interface, section Commits, gives it. The
run's waits now count from that ring edge and take the commit's latency and
the mirror's age from the interface, and the polls after a core reset wait
for the mirror to be newer than the reset. The run passes at 833 ps and at
1000 ps, at RTL and on both netlists from every start (runs 25 and 26),
and in the release run (run 28).

Review of the release 2.1 plan
==============================

The plan to take the cells that nothing needs out of the 1.2 GHz layout
(release 2.1) was reviewed against the requirements and the released
repository. Each finding was shown by a failing case, and each names the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Freeing ``scan_en`` and ``test_mode`` before repair is no difference
       from release 1.0's flow, and the 724 buffers in ``rst_n``'s fan-out
       stay if only the case analysis is restored.
     - high
     - The core reset net's buffering is planned at placement (trees of up
       to 32 loads within 80 um, kept from repair), and each cause is
       counted on routed layouts. Run 29 found the free ``test_mode`` was
       the cause of the net's own buffering (229 setup cells in release
       2.0, 4 to 31 under the two modes), not of the count.
     - run 29 (counts by cause), sign-off slack in both modes
   * - H-2
     - One run per step cannot tell a cause from the repair's spread.
     - high
     - Every configuration was routed on three placements (placer seeds 1
       to 3) and counted on the routed layout, and the repair's own log
       shows what it works on once the ends are met.
     - run 29 (table of counts over three placements)
   * - H-3
     - A shift-mode hold repair alone buffers functional paths, such as
       ``rpt_ready`` to the report SRAM's ``ce_in``, which has only a few
       ps of functional setup.
     - high
     - The clock tree and routing stages time both modes as two scenes,
       with the case analysis of each, and repair setup and hold once over
       all four scenes. The window left at ``ce_in`` is shared out by
       swaps that ``make hold-eco`` searches on sign-off's extraction.
     - sign-off slack in both modes at SS, TT and FF (runs 31 to 33)
   * - H-4
     - A removal judged on setup alone breaks hold and slew.
     - medium
     - Recovery runs in the routing stage's repair on extracted wires,
       which keeps a round only when setup, hold and limits hold in every
       scene, and takes it back otherwise. In run 31 its round cost 0.4 ps
       of setup and was taken back, so nothing was recovered beyond the
       removal of the causes. Removals judged one by one on sign-off's
       groups were not tried, and stay open in signoff/pending.
     - sign-off slack and electrical (runs 31 to 33), hold cells by class
       in run 29
   * - H-5
     - A count near 50,000 would take routed utilization under the floor of
       the frozen outline.
     - medium
     - Routed utilization of at least 50% is a target, and recovery stops
       there.
     - the utilization own check of the release run

The review also found that the 124 setup buffers quoted for release 1.0 came
from a trial in run 9, not from the released layout, whose setup buffers are
counted among its 5,447 repair buffers. The fair comparison is every repair
and rebuilt cell, 6,484 in release 1.0 against 12,719 in release 2.0, and the
specification now gives it. It also noted that the SRAMs drew 67.3 mW in the
workload run at 833 ps, 1.68 times the specification's 40 mW, so the IR drop
at that power is estimated from the measured figure.

Review of the eight-row derivative
==================================

The plan of release 3.0 (the engine with eight rows at the 1.0 GHz grade,
on a wide outline of its own) was reviewed against the customer's
requirements, the derivative's sign-off limits and the released repository.
Each finding was shown by a failing case and names the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J-1
     - The testbench instantiates ``sketch_engine`` without parameters and
       sign-off's benches override none, so a design description "at eight
       rows" elaborates six rows. The bench reads 6 from ``STATUS``, accepts
       it and passes on the wrong design, and the RTL-to-netlist check fails
       against an eight-row netlist.
     - high
     - The top's ``ROWS`` comes from the define ``SKETCH_ROWS``, 6 where it
       is absent. design_r8.json sets it for the RTL and the bench, and the
       synthesis, the simulations and the equivalence reference take it from
       the build's row count. No function changed.
     - the head's synthesized netlist equal byte for byte to release 2.1's;
       every bench log of the derivative reads ``ROWS 8`` after reset;
       sign-off's equiv and rtl checks of the eight-row netlist (run 37);
       the floorplan refuses a netlist whose row memories differ from
       ``ROWS``
   * - J-2
     - A strip beside a macro column must be at least 16.2 um wide for its
       taps, so a strip that holds a 256x64 macro needs 49.1 um. The draft's
       widths summed to 315 um with a 35 um east strip and a 60 um decode
       strip that do not fit.
     - medium
     - The floorplan derives the strips from the least widths and shares
       out the rest (west 26.2, channels 30.3, decode 51.1 and east 49.1 um
       on the 320 x 207 um estimate).
     - the floorplan check at eight rows, strip densities and M6 crossings
       at placement and routing (runs 36 to 40)
   * - J-3
     - The derivative's locked limits carry no die area or aspect goal, so
       its sign-off passes any outline.
     - medium
     - The outline is fixed from the first full pass (321.7 x 214.5 um
       core, 70,124 um2 die) and stands in the specification's eight-row
       table, which the floorplan check reads until the goals join the
       locked limits before closure.
     - the floorplan check fails release 2.1's floorplan at eight rows on
       core, die and row count; the second layout on the fixed outline
       routes at 51.8% (run 38)
   * - J-4
     - The decode run sends 1,120 headers in the decode epoch at eight rows
       against 600 at six, so the scan can take 2,752 cycles, over the
       locked margin of 2,400. Full lists in eight rows take up to 46,234
       search cycles in an epoch of 49,152.
     - medium
     - The decode run's margin is counted from its own traffic at the run's
       period: two cycles for each of the scan's 256 slots and each header
       of the decode epoch, one for each heavy bucket, 64 for the unmix and
       query pipeline and 300 ns for the mirror and one read (2,281 cycles
       at six rows and 833 ps, 3,372 at eight rows and 1000 ps). Its epoch
       is the model's steps plus the margin, rounded up to 4,096 and at
       least 32,768. The overrun run, which does not end at eight rows,
       stays a listed miss.
     - ``test=decode`` at bench seeds 1 to 8 at eight rows and at six rows
       at 833 and 1000 ps, and the bound seen failing with the headers left
       out of the margin (run 34)
   * - J-5
     - The draft promised fewer false and missed keys, but full rows drop up
       to 19 entries at eight rows, so 19 to 30 true keys are found against
       23 to 30 at six. Only false candidates fall, from 12 to 31 to none.
     - medium
     - The derivative's purpose is no false reports at the same line rate,
       and the specification states that more true keys can be missed when
       the lists overflow.
     - the decode budget run, with the true keys missed at each seed: 3 to
       16 at eight rows with no false candidate, 3 to 12 at six rows with 12
       to 31 (run 34)
   * - J-6
     - At eight rows the overrun run never ends. It draws lists of 40
       random keys until one takes more than 45,000 enumeration steps, but
       the two extra rows prune the search to at most 29,926 steps in 100
       draws at bench seeds 1 to 8, and the draws take no simulated time,
       so the watchdog never fires. Sign-off stops the run with no verdict
       after 10 minutes, and the derivative's bench, coverage and mutants
       cannot be judged.
     - medium
     - The run draws 4 x (16 - ROWS) keys, 40 at six rows as before and 32
       at eight, and fails with a BENCH FAIL line after 100 draws without a
       slow list. The six-row runs are unchanged draw for draw.
     - ``test=overrun`` at bench seeds 1 to 8 in all three configurations,
       with 1 to 10 draws at eight rows, the bound seen failing with 40
       keys at eight rows (run 41), and the derivative's coverage and
       mutants (run 42)
   * - J-7
     - At placement each threshold bit reaches about 70 gate inputs of the
       32 heavy tests and the point query, in four clusters over both
       channels, 150 x 100 um apart. The slew repair strings up to seven
       buffers in series on it, so the bucket scan reads -456.9 ps before
       setup repair (run 40), and only the clock tree stage's sizing meets
       it.
     - medium
     - Each bit of the threshold and its decrement gets a planned tree at
       placement, halved by place at the top so that no net runs from the
       middle to every corner, with the register beside its root. The
       placer runs again around the trees, and the tree buffers go back to
       the middle of their loads. The head keeps its release 2.1 layout.
     - the bucket scan at -186.7 ps at placement, the threshold's path into
       the point query at -8.7 ps, no pin over the slew limit after routing
       (run 43); sign-off's slack and electrical groups (run 44)
   * - J-8
     - ``test_mode`` is constant in both modes, so the timer gives the nets
       behind it no slew and the repairs pass them by. An ``INVx1`` behind
       the ``test_mode`` tree drove the inverted ``test_mode`` 112 um to the
       reset bypass at 264 ps (run 39), and the ECO list sized that one
       generated instance, which a new synthesis can rename.
     - medium
     - Every limit repair of the derivative frees ``scan_en`` and
       ``test_mode`` in the functional mode while it runs, and the routing
       stage counts the pins over the limits with the pins free on the
       router's extraction. The ECO list is empty.
     - 0 pins over the limits with the test pins free at the end of the
       routing stage, the ``test_mode`` port net mended from 200.7 ps and
       the clock gates' scan enable branch from 515.4 ps (run 43);
       sign-off's electrical group in both modes (run 44)

The review also noted that the point query already takes its minimum over
eight rows, that the hash masks and the key broadcast cross the first pair
of columns, that the SRAM clock tap serves 2,276 inputs, that the size base
is release 1.0's 9,522 um2 at 1.0 GHz, that the record check needs the
derivative's own rows, that the saturation scenario fixed six rows, and that
the integration notes must state the turned outline. Each is answered in the
specification, the run records of runs 34 to 40 or the integration notes.

Review of the closure layout change
===================================

The layout change of release 3.0 (the threshold's planned trees and the
limit repairs with the test pins free, findings J-7 and J-8) was reviewed
against the customer's requirements and the change itself, on the layout of
trial H. Each finding was shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The repair on extracted wires at the end of the routing stage keeps
       the case analysis, and its recovery step can downsize a cell on a
       constant net, which then looks met. Nothing in the flow would see it
       before sign-off.
     - medium
     - The routing stage counts the pins over the limits with the test
       pins free on the router's extraction after that repair, and prints
       the count. Sign-off's electrical group is the gate.
     - ``route: pins over the limits with the test pins free: 0 slew``
       (run 44); sign-off's electrical group (run 44)
   * - L-2
     - In 21 of the 41 bits the register beside the root still drives the
       root through a slew buffer, because its output net keeps its other
       loads (the scan input of the next flop in the first chain order, the
       decrement, the enable feedback), which now lie away from it. It costs
       about 50 ps at placement.
     - medium
     - Not fixed. The scan chains are stitched again by place at the clock
       tree stage, and that stage's setup repair removes such buffers.
     - the bucket scan at +9.1 ps after the clock tree stage (run 43)
   * - L-3
     - The reverse hash reads -256.2 ps at placement in trial H against
       -185.8 ps in the same placement without the trees. The second
       placement moves its 20-gate lane test.
     - medium
     - Not fixed. The reverse hash moved between -154.6 and -260.5 ps over
       the trials, and it is met after the clock tree stage's sizing.
       Timing at placement stays listed as open with its best figures.
     - placement trials A to H and the placement without trees (run 43)
   * - L-4
     - The 41 trees hold 1,190 buffers for 2,558 inputs, against 410 slew
       buffers on the same nets in run 40, because leaves of 40 um reach
       over the spread hold about 3.5 inputs each.
     - low
     - Kept. Routed utilization stays inside the 50 to 54% band.
     - the utilization check (run 44)
   * - L-5
     - The committed views of the derivative are run 40's, so sign-off's
       rebuilt group fails on the new layout.
     - medium
     - The views are written again from the closing layout and committed.
     - sign-off's rebuilt group (run 44)
   * - L-6
     - With ``REPAIR_SCAN_FREE`` set for a trial, the limit repair put both
       pins back at 0, so the setup and hold repairs that follow ran with
       the case analysis the trial meant to lift.
     - low
     - The limit repair leaves the pins alone when the trial has freed
       them.
     - read in flow/modes.tcl; no trial was run
   * - L-7
     - The walk from a register stops at the first net with more than 16
       loads, so an inverter on that net with a wide fan-out of its own
       would get no tree.
     - low
     - Not fixed. Each of the 41 registers has exactly one wide net.
     - the 41 trees in the placement log (run 43)


Review of the release 3.1 plan
==============================

The plan of release 3.1 (the long paths fixed in the RTL for both
configurations, on one flow) was reviewed against the requirements, the
decode and control RTL, the testbench's decode, overrun and unlisted-key
parts and the run records. It found no fault of function: a close waits for
the scan's ``busy``, the decode and the drain of pending queries, so added
stages keep lists, drops, reports and counters. Four faults were found in the
plan, each shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The head's aim at 833 ps cannot be met by the decode changes alone.
       Run 20 had judged the head at placement on release 2.1's RTL, and the
       R2 loop (-157.2 ps), epoch control (-114.3 ps, the core reset to
       ``maint_key``), the key mix (-103.4 ps) and ``rpt_ready``
       (-59.3 ps) were all past -42 ps, none of them in the decode.
     - high
     - The head with release 2.1's RTL and flow is judged first on three
       placements. The key mix and the core reset get the threshold's
       treatment where fan-out is the cause. The R2 loop and ``rpt_ready``
       are out of the aim at 833 ps and listed with their figures.
     - ``make endpoints`` by class on seeds 1 to 3 of the old and new RTL
       (run 46)
   * - M-2
     - Loading the threshold copies in the cycle that loads the present
       register makes their enable a long combinational net, from the
       bucket scan's ``busy`` through epoch control to about 205 select
       inputs in four clusters, which the slew repair would string with
       buffers as in run 40.
     - high
     - Each copy follows the present register one cycle behind, loaded
       through its own clock gate by the register ``copy_load``. The first
       scanned word reaches the compares 13 cycles after a close, and no
       query is in flight at a close or at the end of a sweep.
     - the locked commit and decode runs at seeds 1 to 8 in three
       configurations; a probe bound into the bench found the copies equal
       to the present register at every compare (run 46)
   * - M-3
     - The bars were the releases' own one-run figures (79.02 mW, 92.55 mW),
       while placed cells move by about 800 and routed setup by about 10 ps
       between seeds of one netlist. The draft also registered the signed
       changes in the bucket scan, 504 to 672 flops that nothing reads.
     - medium
     - Timing at placement, cells by class and power are given over three
       placements of the old and the new RTL as mean and spread. Only the
       heavy flags, word and valid are registered, and the copies are clock
       gated.
     - the three-placement tables of run 46
   * - M-4
     - ``change`` is already a register read by the threshold compare, so
       splitting the subtraction from the compare adds a cycle and leaves
       the failing path (``pair_prior`` through the last minimum and the
       subtraction, -107.7 ps) as it is.
     - medium
     - The four differences of the candidate minimums are computed beside
       the two minimum compares and one is selected, so the latency and the
       pending and abandon logic are unchanged.
     - ``make endpoints-r8``, point query class, seeds 1 to 3 (run 46); the
       locked decode and query runs

Release 3.1 changes
-------------------

Each RTL change of release 3.1 names the path, run and figure that called
for it. Figures are the class's worst slack at placement before setup
repair, at seeds 1, 2 and 3 (run 46), with "met" where no endpoint fails.

.. list-table::
   :header-rows: 1
   :widths: 7 30 33 30

   * - Change
     - Called for by
     - Change made
     - Result (run 46)
   * - R-1
     - ``u_epoch_control.threshold[2]`` to ``u_bucket_scan.record_valid``:
       -286.2, -171.9 and -251.0 ps on the head; the bucket scan at -186.7,
       -146.1 and -242.6 ps on the derivative, behind 1,190 buffers of
       planned trees
     - The threshold, its decrement and zero flag are copied into registers
       among their users, one cycle behind, through their own clock gates
       (M-2). The derivative's planned threshold trees are dropped.
     - bucket scan -18.2 ps, met, met on the head; met, -20.2 and -79.6 ps
       on the derivative. The threshold's path into the point query is met
       at every seed (was -83.5, -9.9 and -47.3 ps on the head).
   * - R-2
     - the 32-input reduction to ``record_valid`` after the compares, in the
       same paths as R-1
     - The heavy flags, word and valid are registered after the compare,
       and ``busy`` covers the stage (M-3). The queue holds at most nine
       words of 16.
     - as R-1; list contents, drops and counts unchanged in every bench run
   * - R-3
     - with one copy per pair of row numbers, rows 2 and 3 of the head,
       175 um apart, shared a copy: ``g_copy[1].value[0]`` to
       ``flag_heavy[13]`` at -64.2 ps through two slew buffers
     - Rows at one height beside one channel share a copy: 0 and 3, 1 and
       4, 2 and 5 at six rows, 0 and 2, 1 and 3, 4 and 6, 5 and 7 at eight.
     - the head's bucket scan from -73.5, -61.1 and -64.2 ps to -36.9,
       -21.9 and -26.6 ps, before R-5
   * - R-4
     - ``u_point_query.pair_prior`` through the last minimum and the
       subtraction to ``change``: -107.7, -105.1 and -90.0 ps on the
       derivative
     - The four differences are computed beside the two minimum compares
       and one is selected (M-4). They are kept in synthesis, which
       otherwise selected the operands and subtracted once (-153.4, -132.8
       and -147.1 ps).
     - Taken back after release 3.1. On the closing RTL the point query
       read -149.5, -109.4 and -128.0 ps on the derivative with the change
       and -114.6, -111.1 and -102.2 ps without it, and -14.6, -37.1 and
       -2.0 ps on the head against -8.6, -1.3 ps and met (run 49). The
       head's gain over release 2.1 came from R-1. Release 3.1 keeps it.
   * - R-5
     - ``u_reverse_hash.level[2]`` through the level select, the survivor
       OR and the step decision: -246.9, -72.1 and -120.5 ps on the head,
       -256.2, -108.7 and -145.2 ps on the derivative
     - The current level's bitmap, group, last-group and survivor flags are
       registers, saved on a descend and restored on a return. The next
       tested group and the search flag are registers, the group with a
       copy by each row, and the mask fields of the next level are
       selected ahead. Every step keeps its cycle.
     - -89.9, -13.3 and -67.6 ps on the head; -75.7, -138.2 and -195.2 ps
       on the derivative, now from ``cur_bitmap`` through the pick to
       ``cur_mask`` in rows of both channels
   * - R-6
     - ``u_config_sync.mix_key1`` to ``u_key_mix.stage3_sum``: -56.6 ps at
       one placement of R-1 to R-4
     - Copies of the mix keys beside the mix and the unmix, loaded a cycle
       after the committed keys. Taken back: the key mix read -44.9, -42.6
       and -51.5 ps against -38.8, -53.9 and -56.6 ps without them, within
       the spread, and in two of three seeds its worst path did not start
       at a key.
     - not kept
   * - R-7
     - the point query's remaining crossing (R-4)
     - A placement region in the east strip for the point query's cells, as
       a trial of the layout. Taken back: -1,457.7, -633.2 and -900.9 ps.
     - not kept
   * - R-8
     - sign-off's crossings check of the head's first closing layout: 668
       crossings from ``rst_n`` to clock gate enables such as
       ``u_row[5].u_update.u_result_gate.u_cell/ENA`` (run 47). Synthesis
       had mapped the reset bypass with ``rst_n`` in a redundant term that
       ``test_mode`` = 0 does not block.
     - The bypass's two terms (the pin ANDed with ``test_mode``, the last
       flop ANDed with its inverse) are kept in synthesis. The old and new
       output functions were proved equal, and a wrong term fails the same
       proof.
     - the crossings check of the closing layouts (run 47)

Review of the release 3.1 RTL change
------------------------------------

The RTL change of release 3.1 (R-1 to R-5) was reviewed against the
requirements and the change itself. The reviewer compared the old and new
bucket scan, point query and reverse hash at their ports in simulation (about
9 million cycles of the reverse hash with abort, start, reset, empty and full
lists and stalls at random points), proved the old and new point query equal
at six and eight rows with a bounded model of the loads, and read the close
and drain logic of epoch control. It found no fault of function in the
copies, the point query or the reverse hash, and two findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N-1
     - The flag stage makes ``busy`` fall one cycle later, so a scan
       completes, and the decode of every epoch starts, one cycle later than
       in release 3.0. Where the epoch timer reaches zero in exactly the
       cycle that the scan used to complete, the close is now held instead
       of the decode being abandoned, and the next epoch's decode is skipped
       as after any held close.
     - low
     - Kept, as the plan adds the stage. The boundary cases behave as after
       a scan one cycle longer, which the specification allows, and the
       epochs in service are thousands of cycles longer than a scan. The
       decode run at eight rows and seed 1 takes 130 cycles more (367,524).
     - the locked bench at seeds 1 to 8 in three configurations (run 46),
       every run passing
   * - N-2
     - The per-row copies of the tested group in the reverse hash have one
       input and one clock, so a synthesis that merges equal registers
       keeps only one.
     - low
     - None needed in this flow: the synthesis script keeps every register,
       and the netlists hold six and eight copies of ``row_group``, and
       three and four threshold copies.
     - the synthesized netlists of run 47
