Runs 41 and 42, the overrun run and row 4's entry 15 at eight rows
==================================================================

At eight rows the bench passed every run but the overrun run, whose search
for a slow list never ended, and sign-off's mutant draw left one survivor
that no run caught. Both are answered in the tests file. Run 41 is the bench
at bench seeds 1 to 8 in three configurations, and run 42 is coverage and
mutants of the head and the derivative, with the time of ``make ci`` on a
clean clone. The RTL did not change.

The overrun run
---------------

The overrun run needs a list of random keys whose decode takes more than
45,000 enumeration steps, so that it runs into the next close. It drew lists
of 40 keys in its model until one did, with no bound on the draws. At eight
rows the two extra rows prune the search, so that no list of 40 keys took
more than 29,926 steps in 100 draws at any of the seeds 1 to 8. The draws
take no simulated time, so the watchdog never fired, and sign-off stopped
the run with no verdict after 10 minutes.

The run now draws 4 x (16 - ROWS) keys (40 at six rows and 32 at eight) and
fails after 100 draws without a slow list, the change tried in run 34. At
six rows nothing else changed: the overrun logs at 833 ps match line for
line those of the tests file before the change, at every seed. At eight
rows a slow list turned up within 1 to 10 draws.

To see the bound fail, a copy of the tests file outside the repository drew
40 keys at eight rows. The run failed at every seed after 100 draws::

   BENCH FAIL 2353.3 ns overrun: bench: no list of 40 keys took 45,000 steps in 100 draws

An unlisted key and entry 15 of row 4
-------------------------------------

The survivor was ``rtl/reverse_hash.sv`` line 333, ``row_test[4].cur_mask[15]``
stuck at 1 in ``cur_mask[e] && entry_field[e] == 2'(h)``. In the mutated
netlist it is the term of hash value 0, so entry 15 of row 4 counts as live
for every lane whose row 4 hash is 0 when its own field is 0, on any prefix.
The search then passes row 4 on prefixes that row 4 no longer holds. At
eight rows the other seven rows pruned those prefixes in every run at bench
seed 1, the seed that sign-off uses, and only the stale-count decode's
bound at seed 6 caught the mutant (run 34).

The decode run has a new last part, after the stale-count part, so that
every earlier draw of the run is kept. A CLEAR drops the decode that follows
the stale-count decode, and after an empty epoch 16 keys rise by 50 at
threshold 40. One of them has bucket 0 in row 4, which is then the lowest of
the row's 16 buckets and stands in entry 15. One partner for each other row
shares the bucket of an unlisted key in that row alone. The rest are apart
from every other key in every row, and the first of them has the unlisted
key's top field in row 4. The unlisted key sends nothing. Its row 4 bucket
has a top field of 1, 2 or 3 and the low eight bits of bucket 0, so after
the first sub-key no listed entry of row 4 agrees with it, and only entry 15
would at each level below.

The bench checks that row 4 lists 16 buckets from 000 and that every other
row lists the unlisted key's bucket. It then waits for the decode within
its steps and margin and checks ``CANDIDATES`` and every report. With the
mutant the unlisted key is emitted. Its point query finds its row 4 count at
0 and does not report it, so ``CANDIDATES`` reads one more than the model
(sign-off's mutant 28 of the eight-row draw)::

   BENCH FAIL 366223.3 ns decode: decode of the unlisted key: CANDIDATES reads 17 (00000011), expected 16 (00000010)

At six rows the same term opens more prefixes (mutant 26 of the head's
draw)::

   BENCH FAIL 241613.3 ns decode: decode after the stale-count clear: CANDIDATES reads 26 (0000001a), expected 25 (00000019)
   BENCH FAIL 308723.3 ns decode: decode of the unlisted key: CANDIDATES reads 19 (00000013), expected 16 (00000010)

Sign-off runs its mutants at bench seed 1 only. To see the new part catch
the term at the other seeds, a copy of the RTL outside the repository had
the term forced, and the decode run failed in the new part at each of the
seeds 1 to 8 in all three configurations. At eight rows ``CANDIDATES`` read
17 against 16 every time. The decode run's watchdog grew from 420,000 to
500,000 cycles. Its longest run took 428,964 cycles (eight rows, seed 6).

Run 41, runs at seeds 1 to 8
----------------------------

Sign-off built the bench (``signoff run -j 4 ... --only lock,design,bench``)
for each configuration at commit ``f274593``, and every run was repeated
from its command line with ``+seed=N`` for seeds 1 to 8. All 264 runs (11
runs, 8 seeds, 3 configurations) passed. Every eight-row log read ``reset
done, ROWS 8`` and every six-row log ``ROWS 6``. The stale-count decode took
the steps and time of run 34 at every seed and configuration. The overrun
run's draws and the new decode:

Eight rows at 1000 ps (the derivative's configuration):

====  ==========  ========  ============  ==========  ==========
Seed  Slow-list   Unlisted  Decode steps  Candidates  Run cycles
      draws       bucket
====  ==========  ========  ============  ==========  ==========
1     6           200       7,024         16          367,394
2     1           200       5,362         16          390,534
3     4           200       3,740         16          364,144
4     10          200       4,630         16          414,194
5     2           200       3,814         16          425,714
6     3           200       7,024         16          428,964
7     2           300       3,560         16          388,714
8     1           300       5,084         16          390,274
====  ==========  ========  ============  ==========  ==========

Six rows at 833 ps (the head):

====  ==========  ========  ============  ==========  ==========
Seed  Slow-list   Unlisted  Decode steps  Candidates  Run cycles
      draws       bucket
====  ==========  ========  ============  ==========  ==========
1     2           300       10,004        16          371,263
2     1           200       9,634         18          358,518
3     2           300       6,710         18          404,741
4     2           100       8,410         18          381,851
5     1           100       9,098         16          407,235
6     1           200       11,736        20          372,978
7     1           300       16,854        20          390,496
8     1           300       11,822        16          397,582
====  ==========  ========  ============  ==========  ==========

Six rows at 1000 ps (``-D variant=release_1_1``):

====  ==========  ========  ============  ==========  ==========
Seed  Slow-list   Unlisted  Decode steps  Candidates  Run cycles
      draws       bucket
====  ==========  ========  ============  ==========  ==========
1     1           300       7,482         16          367,524
2     1           300       9,290         18          381,514
3     4           100       8,598         16          368,694
4     2           200       7,096         18          367,134
5     1           200       13,030        20          385,254
6     2           200       6,579         19          366,564
7     1           200       11,942        16          359,664
8     1           300       13,334        16          397,814
====  ==========  ========  ============  ==========  ==========

Decode steps and candidates are the model's for the unlisted key's lists,
which the engine matched. Run cycles are the decode run's. At eight rows the
16 keys give no false candidate, and at six rows up to four.

Run 42, coverage and mutants
----------------------------

``signoff run -j 6 ... --only lock,design,bench,coverage,mutants`` ran for
both configurations with the tests file of commit ``f274593``. The derivative's run failed only
on the rows of the pending list under which nothing failed any more, which
were then removed. The head's run ended in SIGNOFF PARTIAL.

==========================  ===================  ===================
Check                       Eight rows, 1000 ps  Head, 833 ps
==========================  ===================  ===================
lines                       1,001 of 1,001       1,006 of 1,006
branches                    402 of 405 (99.3%)   404 of 407 (99.3%)
mutants, all                29 of 30             29 of 30
mutants, control            19 of 20             19 of 20
headers per 1,000 cycles    500.4                499.8
simulation of all runs      36.3 s               29.4 s
==========================  ===================  ===================

The eight-row figures were 28 of 30 in run 34's trial. The three branches
left and the two survivors are those of run 34 in both configurations: the
inverted bit 21 of entry 7 of the point query's key queue and the stuck
``!scan_count[8]`` in the scan count's increment, which no test at the ports
can catch. The eight-row control draw differs from run 34's in one mutant, which
was caught, so its survivor is numbered 105 where run 34 had 104.

``make ci``
-----------

``make ci`` runs the unit benches, then the checks of the head and of the
derivative as two jobs of one make, each on 4 threads: the bench with
coverage and mutants, the counter saturation, placement, the proof of the
placed netlist and the early sign-off. The repository at commit ``71ad726``
was cloned beside the working copy, with an empty build folder, and ``make
ci`` ran there from an empty home and the machine's tool variables alone.

It passed in 986 s (16 min 26 s) on this 15-core machine, with the layout
work of another checkout running beside it. The two sign-off runs ended in
SIGNOFF PARTIAL with the same figures as run 42 above, each on 4 threads::

   PASS  mutants      2 of 2 items passed, 538 s
   SIGNOFF PARTIAL sketch_engine-head (not signed off): 5 passed; ...
   PASS  mutants      2 of 2 items passed, 633 s
   SIGNOFF PARTIAL sketch_engine_r8 (not signed off): 5 passed; ...

Both counter saturation runs, both proofs of the placed netlists and both
early sign-off runs passed. The derivative's side ended last, with its early
sign-off taking 245 s.

The same run at commit ``b9597c5``, which adds the planned threshold trees
and the repair of the test pins' nets to the derivative's placement, passed
in 975 s (16 min 15 s).

Not run
-------

* The runs at seeds 1 to 8 are at RTL only. Sign-off's gate-level runs,
  which repeat every run from the final netlist, were not run, and the
  derivative's gate-level and goal rows stay in the pending list for its
  full sign-off.
* Sign-off judged its mutants at bench seed 1. The other seeds were seen
  only against the copy of the RTL with the forced term.
* The simulation of all runs at eight rows takes 36.3 s of the bench's 40 s.
