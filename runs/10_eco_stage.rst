ECO stage
=========

The ECO stage was added between routing and the final stage and tried on two
routed layouts of the frozen RTL, both synthesized to the same netlist:

* layout A, the flow of commit ``8228814`` (first outline, no spare cells),
  built at 2 threads, for the empty list, the bad lists and the main list;
* layout B, the flow of commit ``940e9de`` (frozen outline, 68 spare
  clusters), built the same way from a clean export of that commit with the
  ECO stage added, for the use of spare cells.

Every layout run used 2 threads. The equivalence job asks for 4 threads in
its job file and was held to two cores by its affinity. The stage itself
takes about 30 s on these layouts: 2 s of incremental global routing, 3 s of
detailed routing and 3 s of extraction, the rest reading and timing.

Empty list
----------

With the committed list the stage copied the routed database, DEF and SPEF.
The copies are byte for byte equal to the routing stage's files, and the
final stage then wrote the same DEF and netlist (equal checksums) as it had
written from the routed database before the stage existed. The GDS files
differ in their bytes and were not compared by content.

Main list
---------

The list, on layout A::

   # Setup: the two slowest stages of the worst path at SS
   vt _055585_ SL
   resize _077044_ AND3x2_ASAP7_75t_R
   # Hold: a delay cell in front of the worst hold pin at FF
   buffer _006496_ HB1xp67_ASAP7_75t_L eco_hold eco_hold_net u_bucket_scan.queue_word[0]$_DFFE_PP_/SI
   # Removal: the second of two BUFx3 in series, with 96 ps of hold slack
   unbuffer load_slew19774

The stage locked 73,629 cells and legalized 3, none of which moved. It
removed the wires of 8 of the 12 changed nets (the router had already taken
off the others), routed them again and left 0 router violations. Timing on
the router's extraction, with the constraints of commit ``8228814``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - func, SS
     - +30.9 ps
     - +34.2 ps
     - +26.1 ps
     - +26.1 ps
   * - func, FF
     - +308.5 ps
     - +308.5 ps
     - +8.9 ps
     - +8.9 ps
   * - shift, SS
     - +4,778.0 ps
     - +4,778.0 ps
     - +26.1 ps
     - +26.1 ps
   * - shift, FF
     - +4,878.4 ps
     - +4,878.4 ps
     - +8.9 ps
     - +8.9 ps

TNS was 0 before and after in every scene. Each line's own pins:

::

   eco: line 3 after, _055585_/Y, setup 54.0 ps, hold 63.2 ps          (before 30.9, 68.7)
   eco: line 4 after, _077044_/Y, setup 54.0 ps, hold 61.7 ps          (before 30.9, 62.9)
   eco: line 6 after, u_bucket_scan.queue_word[0]$_DFFE_PP_/SI, setup 824.6 ps, hold 21.6 ps
                                                                        (before 851.5, 8.9)
   eco: line 8 after, rebuffer22811/Y, setup 457.6 ps, hold 82.8 ps    (before 423.0, 96.4)

The worst path gained 23.1 ps, so the worst setup slack moved to the next
path (+34.2 ps). The hold pin gained 12.7 ps, and the worst hold slack at FF
stays at +8.9 ps on other scan inputs.

The final netlist of this list was proved equal to the RTL
(``make equivalence`` on ``6_final.v``: ``Verdict: EQUIVALENT (exit 0)``),
with the inner stages of the synthesis that the layout was built from.

Sign-off ran the timing, routing and placement groups on the final layout of
this list (``signoff run`` on a copy of the configuration pointed at the
build, 2 jobs)::

   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.012098 ns (at least 0), scan_in[3] to u_epoch_control.list_dropped_count[8]$_DFFE_PP_/SI; 19 of 27426 endpoints miss, by 0.12 ns in all
           fail hold/shift/FF: -0.012098 ns (at least 0), scan_in[3] to u_epoch_control.list_dropped_count[8]$_DFFE_PP_/SI; 19 of 26920 endpoints miss, by 0.12 ns in all
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: ... setup_slack_ns=0.041637 hold_slack_ns=-0.012098 ...

Sign-off's own extraction read setup +41.6 ps, against +34.2 ps on the
router's. The hold misses are not the ECO's. Commit ``940e9de`` moved the inputs'
minimum delay to -20 ps after layout A was built and repaired against 0 ps,
and sign-off read the new constraints. The failing paths run from scan input
ports through the flow's own hold buffers and touch no changed cell. Run
again with the new constraints, the stage shows the same miss before and
after the changes (hold at FF -6.2 ps, TNS -61.0 ps, on the router's
extraction), and the slack of every other scene and line is as in the table
above. Layout A must be rebuilt with the present flow to clear it.

A first list removed ``rebuffer15518`` instead of ``load_slew19774``. Its
driver then carried the buffer's load, and sign-off failed on it::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _056265_/A 0.1305 ns (at most 0.12), _056260_/Y 0.1301 ns (at most 0.12)

The stage had printed the two pins at 121.0 and 120.7 ps in its limit report
but gone on. It now counts slew, capacitance and fanout violations before and
after the changes, and stops when there are more after. Run again with that
list, it stopped::

   eco: slew, capacitance and fanout violations 2 0 0 before, 2 0 0 after   (main list)
   eco: slew, capacitance and fanout violations 2 0 0 before, 4 0 0 after   (first list)
   Error: eco.tcl, 518 eco: the changes add slew, capacitance or fanout violations, see the report above

The two violations before are the ``ring_clk`` root buffer inputs against the
60 ps clock limit (72.8 and 67.8 ps on the router's extraction), which the
README lists as open. That first sign-off run, made before the constraints
changed, read setup +41.6 ps and hold +7.9 ps, and passed slack, placement,
parasitics, corners, routing, clocks, sdc, constrained and exceptions.

The stage also stops when a worst or total negative slack is negative and
worse than before, compared to 0.1 ps. Removing the input buffer
``input19245`` (2.6 ps of hold slack) took the worst hold at FF from -6.2 to
-13.7 ps and stopped the stage. A first version compared the unrounded
figures and stopped the main list on a pre-existing -6.2 ps that differed in
the fourth decimal.

Bad lists
---------

Every check of a line ran before any change, and each of these lists stopped
the stage with an error naming the file and line::

   resize _999999_ AND3x2_ASAP7_75t_R        cell _999999_ matches 0 objects, not one
   swap _055585_ SL                          unknown kind swap
   resize _077044_ AND3x9_ASAP7_75t_R        no cell AND3x9_ASAP7_75t_R with a layout and a timing view
   resize _077044_ OR3x2_ASAP7_75t_R         OR3x2_ASAP7_75t_R has other pins or functions than AND3x1_ASAP7_75t_R
   vt _077044_ X                             flavor X is not one of L, R and SL
   buffer _006496_ HB1xp67_ASAP7_75t_L eco_hold
                                             buffer takes a net, a cell, an instance name, a net name and load pins if any
   buffer _006496_ AND2x2_ASAP7_75t_L a b    AND2x2_ASAP7_75t_L is not a buffer
   buffer _006496_ BUFx2_ASAP7_75t_L a b _077044_/A
                                             load pin _077044_/A is not on net _006496_
   unbuffer _077044_                         _077044_ is no buffer
   spare _077044_ A=_006496_                 spare takes a spare_* instance, PIN=NET pairs and load pins if any
   resize rebuffer15518                      resize takes an instance and a cell

Spare cells
-----------

On layout B two spare inverters of one cluster were put in front of the
worst hold pin at FF::

   spare spare_c2_r00_inv_0 A=net69767 Y=eco_spare_a
   spare spare_c2_r00_inv_1 A=eco_spare_a Y=eco_spare_b u_row[2].u_update.read_q[23]$_DFF_P_/SI

The inverters left the cluster's tie net, which still holds the cluster's
other inputs, and kept their dont_touch. No cell moved, 4 nets changed and the
router left 0 violations. The pin went from 9.9 to 21.2 ps of hold slack
(setup 256.0 to 227.3 ps), and the worst hold at FF from +9.9 to +10.0 ps.
Setup at SS stayed +46.7 ps, and no limit violation was added. The final
netlist was proved equal to the RTL. Sign-off's routing, slack and electrical
groups passed on the final layout (setup +47.8 ps, hold +9.7 ps)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed

Not checked
-----------

* The retry on ``DRT-1231`` was not exercised: no route of these runs stopped
  on a pin without access. It takes the net names from the router's message
  as it stands in the error, and stops if it finds none.
* A spare flop was not used. Its clock pin would join a clock net, and the
  stage does not rebuild the tree or restrict that net to the trunk layers.
* The tie cell removal (when the last input leaves a cluster's tie) did not
  happen in these runs.
* Sign-off ran the timing, routing and placement groups on layout A and the
  routing, slack and electrical groups on layout B. DRC, LVS, antenna and
  sign-off's own equivalence checks did not run on either.
* The hand-off views and the clock slew check still read ``5_route.spef``
  where they are given no other parasitics, so after a non-empty list they
  would pair the changed layout with the wires from before the changes.
