Runs 50 to 52, the head's closing layouts after release 3.1
============================================================

After release 3.1 the point query's four differences were taken back
(run 49), and the committed hold change list still named cells of release
3.1's routed layout. ``make signoff`` on that head stopped in the ECO stage
on a cell that the new layout does not have, with no sign-off. Run 50 lays
the head out as it was and finds why its timing missed, run 51 is the
closing layout of each configuration after the changes and its sign-off,
and run 52 builds the head again from a clean clone.

Every layout ran on the repository's thread counts (synthesis 8, layout 4,
detailed routing 8) with ``PLACE_SEED`` 1, in the build folder, the head by
``make route`` and ``make final`` and the derivative by the ``-r8``
targets. Slack on the router's extraction is the route stage's; "sign-off's
extraction" is ``make hold-eco``'s, which extracts as sign-off does.

Run 50, the head as committed
-----------------------------

At ``c821585`` the head's routed layout missed setup by 26.4 ps on the
router's extraction, and by 16.6 ps after the routing stage's repair, on
seven endpoints: ``rpt_ready`` to five bits of the report queue's read
pointer and to ``stored[0]`` (-16.6 ps at ``read_pointer[6]``), and to the
report SRAM's enable (-6.4 ps, with +1.6 ps of hold at FF). The derivative
met setup by 11.8 ps.

The read pointer's path ran through thirteen cells from ``rpt_ready``, ten of
them after the read enable: an AND and OR chain that adds the enable to the
pointer as a carry in. The
synthesized netlist already had it so, and synthesis's own path report had
it 159.7 ps short, while its estimate of the layout judged the clock met
with 4 ps to spare. That estimate adds a clock tree of 159 ps to the
registers' edge and starts every input port that much earlier, but the
constraints count the port budgets from the mean clock arrival at the
registers, so the tree gives an input no time. The estimate's header path,
for one, started at 269.9 ps against its budget of 450 ps.

Synthesis now gives both clocks a network latency of zero, which ends the
estimate of the tree, so that inputs arrive at their budgets. On ideal
clocks at SS under the grade:

==========================================  ===========  ===========
Synthesized netlist                         Before       After
==========================================  ===========  ===========
``rpt_ready`` to ``read_pointer[6]``        -81.2 ps     +129.3 ps
``rpt_ready`` to ``stored[0]``              +72.8 ps     +133.5 ps
``rpt_ready`` to the report SRAM's enable   +104.1 ps    +194.8 ps
cells from ``rpt_ready`` to the pointer     13           7
cells, head                                 48,718       48,563
cells, derivative                           62,168       60,833
==========================================  ===========  ===========

With that synthesis the head's routed layout met setup by 22.0 ps before
the routing stage's repair, which then gave slack back for area down to
3.9 ps (4,191 cells resized, 2,353 of them down and 1,732 to a slower
flavor). The derivative went from 15.1 to 6.9 ps. Sign-off of these layouts,
stopped once its timing and electrical groups had reported, failed in two
groups:

* Slew: the head had seven pins over the 120 ps limit, up to 236 ps at SS,
  on a scan_en tree buffer that the recovery had sized down to BUFx2 on a
  160 um net; the derivative four pins at 148 ps behind the test_mode
  inverter to the reset gates. scan_en and test_mode are held in both
  modes, so that repair sees no slew behind them. The route stage had
  counted these pins with the test pins free (7 and 4).
* Setup: the head's ``scan_in[11]`` to its chain's first flop read -5.8 ps
  at sign-off and +11.2 ps on the router's extraction. Sign-off's mean
  clock arrival put the port budget's reference 10.1 ps later, and its wires
  read the path's seven buffers 8.6 ps slower.

Every other group that had reported passed in both: lock, size, design,
structure, bench, coverage, crossings, equivalence, LVS, placement, grid,
power, parasitics, corners, rtl, IR drop, constraints, clocks, SDC, macros,
gate-level runs and routing on the head, through placement and power on the
derivative. The rebuilt check failed, as it does until the views of a new
layout are committed.

Run 51, closing layouts and sign-off
------------------------------------

Two changes to the routing stage:

* The buffers and inverters of the scan_en and test_mode trees are held
  (dont_touch) through the repair on extracted wires, so that they stay as
  the limit repairs with the test pins free left them: 16 repair buffers on
  the head and 26 cells on the derivative that were not held already.
* That repair aims at 20 ps of setup slack, above the 17 ps by which
  sign-off read the scan input's path worse, and recovers area only above
  it.

The head's routed layout then met setup by 22.0 ps and hold by 2.0 ps with
no repair round, and the derivative's repair took it from 15.1 to 22.2 ps.
With the test pins free, no pin was over a limit in either. On sign-off's
extraction ``make hold-eco`` found the head at 23.1 ps of setup and 0.1 ps of
hold, with two endpoints under 2 ps at FF: a row SRAM's write data and the
report SRAM's enable (setup 30.0 ps, hold 0.8 ps). Its first search swapped
an inverter to INVxp67, which the ECO stage refused for two new slew
violations; the search now keeps no swap that adds a pin over a limit, and
mends both windows by the SRAMs' clock buffers (BUFx8 to BUFx12f SLVT), for
11.8 ps of setup and 4.3 ps of hold. Those two swaps are the head's change
list. The derivative read 27.8 ps and 8.6 ps and needs none.

Each configuration's final layout was judged by ``make signoff
SIGNOFF_FLAGS=--record`` and ``make signoff-r8 SIGNOFF_FLAGS=--record`` on
7 cores each, from commit ``9bfeda5``::

    SIGNOFF FAIL sketch_engine-head (not signed off): 28 passed; failed:
    rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL sketch_engine_r8 (not signed off): 28 passed; failed:
    rebuilt; not applicable: frozen, antenna, levels, faults, record

The rebuilt check compares the committed views with the built ones, so it
fails until the views of a new layout are committed. ``make manifest``
compared the shift models with this sign-off (pass in both), ``make views``
copied the views, and ``signoff run --only rebuilt,lock`` then passed 10 of
10 in both; the views, pictures and record were committed together
(``59fa637``).

=================================  ================  ================
Figure (sign-off)                  Head              Eight rows
=================================  ================  ================
setup slack, SS, func              +6.1 ps           +32.1 ps
hold slack, SS, TT, FF             +28.6, +14.9,     +26.9, +16.1,
                                   +7.1 ps           +8.6 ps
shift setup slack, SS              +4,688.4 ps       +4,603.4 ps
port-register skew                 12.6 ps           13.4 ps
electrical                         13 of 13          13 of 13
static IR drop, VDD                0.70%             0.61%
power in the workload run          79.15 mW          92.54 mW
synthesized cells                  48,555            60,823
placed cells without taps          56,650            74,417
cell area                          9,360 um2         11,800 um2
wire length                        399,484 um        501,599 um
bench, gate-level runs             15 of 15, 22      15 of 15, 22
                                   of 22             of 22
lines, branches                    100%, 99.5%       100%, 99.5%
mutants, all and control           29 of 30, 19 of   29 of 30, 19 of
                                   20                20
=================================  ================  ================

The head's worst setup path is ``rpt_ready`` to the report SRAM's enable,
whose window the change list shares out, and its worst hold path
``hdr_key[23]`` to its port register at FF. The derivative's worst setup
path is the epoch length register to the epoch timer
(``u_epoch_control.remaining[31]``), and its worst hold path a scan path of
the epoch counters at FF.

The own checks of ``make signoff`` and ``make signoff-r8`` on the same
layouts:

* clock slew at every tree pin: 52.5, 42.5 and 38.6 ps at SS, TT and FF on
  the head, 49.5, 43.3 and 41.8 ps on the derivative, the same in both
  modes;
* trunk layers (7,164 and 9,672 um, all on M6 and M7), SLVT 4.0% and 2.5% of
  the instances, utilization 50.3% and 51.9%;
* the floorplan and chain check (16 chains of 470 to 866 flops on the head,
  534 to 1,084 on the derivative);
* the four-state reset simulation (``XPROP PASS``) and the scan shift
  simulation (``SCAN PASS``) in both;
* the counter saturation bench on each final netlist from X
  (``make saturation-gates`` and ``make saturation-gates-r8``,
  ``SATURATION PASS``).

``make ci`` passed on a clean clone of ``9bfeda5`` with an empty HOME in
1,329 s (22 minutes), beside the derivative's own checks and run 52.

Run 52, the head from a clean clone
-----------------------------------

A clean clone of ``59fa637`` with an empty build folder ran ``make final``
and then ``make signoff`` on 7 cores. Its final DEF is run 51's byte for
byte (``44150e2d``). Sign-off, with the committed views::

    SIGNOFF PASS sketch_engine-head: 29 passed; not applicable: lock,
    frozen, antenna, levels, faults

The rebuilt check passed 10 of 10 and the record check 17 of 17 against run
51's figures (setup +6.1 ps, hold +7.1 ps, 79.15 mW). The lock check had
nothing to compare in that clone, which lies outside the project's own
folder; ``signoff lock`` in the repository passed. The run's own checks
were stopped unfinished to land this record: the clock slew check had
passed in func at SS, TT and FF when they were stopped, and the rest did
not run; the layout is run 51's, whose own checks all passed.

A sign-off run of the derivative on the committed views (``signoff run``
without ``--record``, in build/r8) was stopped unfinished for the same
reason, after 25 groups (gate-level runs the last) had passed and none
had failed; run 51's sign-off
of the same layout and the rebuilt check on its committed views are the
derivative's record.
