Runs 4 and 5, the point query path
==================================

After the review fixes (full-epoch rule, commit abort) the design was placed
again. Setup at the slow corner had fallen to -60.2 ps with 36 failing endpoints,
35 of them in the point query:

::

   worst slack max -60.2
   tns max -1639.5
   u_row[0].u_update.result_q -> u_point_query.pair_prior

The rows' query results leave the R2 result registers in the macro channel,
cross the east macro column to the point query in the east strip and then run
through two levels of 20-bit minimum in the same cycle. The results now cross in
a register stage of their own at the point query, and the query keys wait in
their queue one cycle longer. The bench passed unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Placement WNS / TNS
     - -60.2 / -1,639.5 ps
     - -61.5 / -1,593.6 ps
   * - Failing endpoints at placement
     - 36
     - 70
   * - Routed WNS / TNS, SS
     -
     - +42.9 / 0 ps
   * - Routed hold, FF
     -
     - +8.4 ps
   * - Router markers left
     -
     - 14

In run 5 the point query paths met, and every remaining failing endpoint at
placement ended at ``u_reverse_hash.bitmap``, where the lane test selects the
current level's masks and selection vectors by ``level`` in the same cycle. The
clock tree and timing repair then closed it (+42.9 ps after routing), but the
placement figure misses the aim of -50 ps. The reverse hash is being changed to
keep the current level's vectors in registers.
