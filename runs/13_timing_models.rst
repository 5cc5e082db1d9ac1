Run 22, timing models against the block and sign-off
====================================================

Run 22 wrote the hand-off views of run 19's layout again (the head with
repeated root nets, final stage ``fce2f44c...``, sign-off PASS on its GDS)
to find two faults of the timing models. The functional and shift models
gave rpt_ready 3.15 ps more setup at SS than the block's own timing, which
failed the model check. In the comparison with sign-off, the shift models
gave the scan inputs of ``clk`` 12.6 to 20.5 ps more hold slack than
sign-off as a group (median at FF and SS), and the comparison passed them.

The rpt_ready arc
-----------------

rpt_ready is the one input with logic before its registers, and some of
that logic also reads output nets: the AND2 before the report SRAM's
``ce_in`` takes ``rpt_valid``, and the report queue's registers hold their
own ``rpt_data`` outputs through muxes. The load outside those outputs
therefore sets the slews on rpt_ready's paths. The model writer times the
input checks with each output at the largest load that the model allows on
it (92.16 fF in all for ``rpt_valid``) for setup, and with none for hold.
The check timed the block with the constraints' 10 fF. Timed at the
writer's loads, the block gives exactly the model's figures (60.81 and
79.46 ps of setup at SS, 197.33 ps of hold falling). The model is right to
assume the largest load, since a chip may put it there, so the check now
times the inputs at those loads (commit ``8c37538``)::

   check_liberty: func SS: setup rpt_ready rise: block 57.66, model 60.81, off by +3.15
   check_liberty: func SS: FAIL, 1 figures off

becomes, on the same models::

   check_liberty: func SS: setup        worst deviation +0.005 ps at hdr_key[29] fall
   check_liberty: func SS: pass

The scan input hold
-------------------

The old comparison counted the budgets from the mean clock arrival at the
reference register, left the port drivers out and read the models at a
slew of 0, so it could only bound each group's offset (20 ps spread, 100 ps
median). The manifest step now times the scan ports again in sign-off's
timer with sign-off's extraction and effective constraints, and computes
each port's slack from the model at the arrivals and slews that sign-off
saw (commit ``519d933``). A model may not give more hold slack at a scan
input than sign-off, and at most 1 ps more elsewhere. On the views of run
19 it failed at every corner::

   check_liberty: shift SS against sign-off: hold scan_in[3]: model 102.23 ps, sign-off 93.66 ps, +8.56 ps more in the model
   check_liberty: shift SS against sign-off: FAIL, 31 slacks off

At equal arrivals and slews the models asked up to 9.6 ps less hold than
sign-off. Two causes were found, and the port driver, the clock gate arc
mended in the Liberty copies (sign-off mends it the same way), the derates
and the fast corner's clock latency were ruled out:

* The views were timed on the router's extraction of the ECO stage, whose
  clock tree came out a few ps earlier and some scan paths a few ps later
  than on sign-off's extraction (9.6 ps at ``scan_in[3]`` at SS). The
  hand-off now extracts the final DEF as sign-off does, and its SPEF equals
  sign-off's but for the date.
* Sign-off books the wire from an input pin to its first cells to the
  port's driver, while the model writer times from an ideal edge at the pin
  through it. At ``scan_in[9]`` that wire added 2.5 ps of delay and 5.7 ps
  of slew and took 2.7 ps off the hold requirement. Early timing in the
  views now reads a copy of the extraction whose input nets have no
  resistance.

Both are in commit ``600bacc``. The models then ask 0.02 to 0.26 ps more
hold than sign-off at every scan input, edge and corner, and every arc
still agrees with the block within 0.006 ps but the clock-to-output arcs
(0.72 ps).

.. list-table:: The two arcs before and after, on run 19's layout (ps)
   :header-rows: 1
   :widths: 10 45 45

   * - Corner
     - rpt_ready setup rising, model minus block, func and shift
     - scan input hold, model minus sign-off slack, worst port, shift
   * - SS
     - +3.153, +0.000
     - +8.56, -0.02
   * - TT
     - +1.916, -0.003
     - +7.54, -0.09
   * - FF
     - +1.386, -0.001
     - +6.40, -0.09

rpt_ready's setup itself moved with the extraction, from 60.81 to 53.71 ps
at SS. In the other checks of the comparison the models now give at most
0.68 ps more slack than sign-off (scan output setup at TT, where the
clock-to-output tables are read between their clock slews of 0 and 40 ps),
and 0.07 ps at the scan outputs' hold at SS.

What was run and what was not
-----------------------------

``make handoff`` ran on copies of run 19's final database, DEF, GDS and
sign-off folder, with ``CORE_PERIOD_PS=1000`` and the final stage marked
old: every check passed and the shift models passed the comparison with
sign-off, in 9 min 7 s from a clean tree. ``make manifest`` ran once more on run 19's
shift models, which views/head holds, and failed. Sign-off was not run, so its figures are
those of run 19's report, and the views in views/head and
views/release_1_1 were not written again. The views of release 1.1 and of
the 1.0 layout were not checked with the new flow, and the integration
notes still describe the extraction and comparison of release 1.1's views.
How a chip's timer, which drives the model's input pins as one load, adds
the wire inside the block was not measured.
