Run 34, the bench at eight rows
===============================

Release 3.0 runs the head's RTL with ``SKETCH_ROWS`` 8 at 1000 ps, and the
bench takes the row count from ``STATUS`` after reset. Two runs of the bench
did not fit eight rows: the decode run's last decode, whose bound and epoch
were sized for six rows, and the overrun run, whose search for a slow list
never ends. The decode run is fixed in the tests file. The overrun run is
not, because the tests file is open at eight rows only for the decode run,
so it stays a listed miss. The engine did not change.

The decode run's margin and epoch
---------------------------------

The stale-count part of the decode run counts one target for each row and
lane (24 at six rows, 32 at eight) and one partner for each target in every
other row, at 5 headers an epoch. Its last decode was judged against the
model's step count plus a fixed 2,400 cycles, in an epoch of 49,152 cycles.
At eight rows the decode epoch carries 1,120 partner headers against 600,
which can hold the scan for (256 + 1,120) x 2 = 2,752 cycles, and full lists
of 32 targets take up to 52,108 steps in this run (seed 5), more than the
epoch. With the old run the bench failed at seeds 4, 5 and 6 on a working
engine, at seed 5 with::

   BENCH FAIL 334203.3 ns decode: decode after the stale-count clear: DECODING 1 at clk 334103, 54590 cycles after the epoch start, bound 54508
   BENCH FAIL 335243.3 ns decode: end of decode: OVERRUNS reads 1 (00000001), expected 0 (00000000)

The margin is now counted from the run's own traffic, at the clock period
of the run. The scan takes a slot of two cycles for each of its 256 words
and for each header of the decode epoch, the list writer holds it one cycle
for each heavy bucket of every row, the unmix and query pipeline takes 64
cycles, and the mirror's age and one ``STATUS`` read take 30 ``ring_clk``
cycles (300 ns, rounded up to whole ``clk`` cycles):

==============================  ============  ============  ============
Term (cycles)                   6 rows,       6 rows,       8 rows,
                                833 ps        1000 ps       1000 ps
==============================  ============  ============  ============
scan, 2 x (256 + headers)       1,712         1,712         2,752
list writer, heavy buckets      144           144           256
unmix and query pipeline        64            64            64
mirror age and one read         361           300           300
margin                          2,281         2,220         3,372
margin before                   2,400         2,400         2,400
==============================  ============  ============  ============

The bench now enumerates the targets' lists with its model before the
CLEAR, and the decode must take exactly that many steps. The epoch of that
part is the step count plus the margin and the 300 ns by which the bench's
view of the close can lag it, rounded up to 4,096 cycles and at least
32,768, so that the bound falls before the next close. At six rows the
margin is tighter than before and the epoch no longer, and the step counts
at every seed are those of the release 2.1 record (section The decode run's
poll).

To see the bound fail, the decode epoch's headers were left out of the
margin (1,132 cycles at eight rows) in a copy of the tests file, and the
decode run failed at seed 1 on the unchanged engine::

   BENCH FAIL 277373.3 ns decode: decode after the stale-count clear: DECODING 0 at clk 277273, 30540 cycles after the epoch start, bound 30452

The overrun run
---------------

The overrun run draws random lists of 40 keys in the model until one takes
more than 45,000 steps, with no bound on the draws. At eight rows such a
list hardly ever turns up, because the seventh and eighth rows prune the
search, and the draws take no simulated time, so the watchdog never fires
and the run does not end. Sign-off stops it with no verdict after 10
minutes::

   FAIL  bench        14 of 15 items passed
           fail run/test=overrun: no verdict after 10 minutes

A trial in the tests file (commit ``1057942``, taken back in ``59ea7a8``)
drew 4 x (16 - ROWS) keys (40 at six rows, as before, and 32 at eight) and
failed after 100 draws. At seeds 1 to 8 that search took 1 to 10 draws at
eight rows, and with 40 keys at eight rows it failed as it must::

   BENCH FAIL 2353.3 ns overrun: bench: no list of 40 keys took 45,000 steps in 100 draws

The run that the overrun test needs is listed in signoff/pending.

Runs at seeds 1 to 8
--------------------

Sign-off built the bench (``signoff run --only lock,design,bench``) at
commit ``1057942``, with the trial's bounded search, for each configuration,
and every run was repeated from its command line with ``+seed=N`` for seeds
1 to 8. All 264 runs (11 runs, 8 seeds, 3 configurations) passed, every eight-row log read ``reset done,
ROWS 8`` and every six-row log ``ROWS 6``. The decode run's last decode:

Eight rows at 1000 ps (``signoff/sketch_engine_r8.toml``):

====  ============  ==========  ================  ============
Seed  Decode steps  Candidates  Ended / bound     Epoch length
====  ============  ==========  ================  ============
1     29,320        32          30,540 / 32,692   36,864
2     37,486        32          38,730 / 40,858   45,056
3     29,152        32          30,280 / 32,524   36,864
4     47,938        32          49,130 / 51,310   53,248
5     52,108        32          53,290 / 55,480   57,344
6     49,672        32          50,820 / 53,044   57,344
7     38,902        32          40,160 / 42,274   45,056
8     37,451        33          38,730 / 40,823   45,056
====  ============  ==========  ================  ============

Six rows at 833 ps (the head):

====  ============  ==========  ================  ============
Seed  Decode steps  Candidates  Ended / bound     Epoch length
====  ============  ==========  ================  ============
1     33,551        25          34,112 / 35,832   36,864
2     25,443        29          26,007 / 27,724   32,768
3     44,195        31          45,024 / 46,476   49,152
4     36,080        28          36,607 / 38,361   40,960
5     43,761        29          44,557 / 46,042   49,152
6     33,752        28          34,424 / 36,033   36,864
7     37,679        31          38,310 / 39,960   40,960
8     40,344        32          40,959 / 42,625   45,056
====  ============  ==========  ================  ============

Six rows at 1000 ps (``-D variant=release_1_1``):

====  ============  ==========  ================  ============
Seed  Decode steps  Candidates  Ended / bound     Epoch length
====  ============  ==========  ================  ============
1     31,167        29          31,840 / 33,387   36,864
2     37,561        27          38,210 / 39,781   40,960
3     32,882        28          33,660 / 35,102   36,864
4     31,318        24          32,100 / 33,538   36,864
5     34,668        26          35,470 / 36,888   40,960
6     34,259        31          34,950 / 36,479   36,864
7     29,189        25          29,890 / 31,409   32,768
8     39,012        26          39,770 / 41,232   45,056
====  ============  ==========  ================  ============

Cycles are counted from the ``EPOCH`` read that saw the close. The decode
ended 1,128 to 1,279 cycles after its last step at eight rows and 527 to
829 at six, so the headers' share of the scan's slots is seen, but the
margin keeps the worst case. At seed 8 of eight rows the targets' lists
give one false candidate, which the point query confirms and the model
expects.

Coverage and mutants
--------------------

``signoff run -j 4 ... --only lock,design,bench,coverage,mutants`` passed for
both configurations at commit ``1057942``, with the trial's bounded search.
Without it the eight-row draw cannot be judged, because the overrun run
does not end, so these are the trial's figures and not sign-off's:

==========================  ===================  ===================
Check                       Eight rows, 1000 ps  Head, 833 ps
==========================  ===================  ===================
lines                       1,001 of 1,001       1,006 of 1,006
branches                    402 of 405 (99.3%)   404 of 407 (99.3%)
mutants, all                28 of 30             29 of 30
mutants, control            19 of 20             19 of 20
headers per 1,000 cycles    500.4                499.8
==========================  ===================  ===================

The three branches left are the same in both: the ``test_mode`` arm of
``reset_sync``, the ``else`` of ``if (!hold_valid)`` in ``reverse_hash`` and
the saturated arm of the count increment in ``row_update``, which the
counter saturation bench reaches.

The survivors:

* ``rtl/point_query.sv:68``, ``key_queue[245]`` inverted at the flip-flop's
  output (entry 7, bit 21), in both configurations. With its output inverted
  the bit flips in every cycle in which the entry is not written, and every
  key is read a fixed, even number of cycles after its issue, so it is
  read right. No test at the ports can catch it.
* ``rtl/epoch_control.sv:311``, ``!scan_count[8]`` stuck at 1 in the scan
  count's increment, in both configurations. Only bit 8 of the count is
  read. A scan word that returns after a sweep or disable has set the count
  to 256 moves it on, but it would take 256 of them to clear bit 8, and only
  a few are ever in flight. No test can catch it.
* ``rtl/reverse_hash.sv:333``, ``row_test[4].cur_mask[15]`` stuck at 1 in
  ``cur_mask[e] && entry_field[e] == 2'(h)``, at eight rows only. Entry 15
  of row 4 then counts as live in every lane test, so the search tries
  prefixes that row 4 does not hold. At six rows this mutant gives the
  stale-count decode an extra candidate and the decode run catches it
  (``CANDIDATES reads 26 (0000001a), expected 25 (00000019)``). At eight
  rows and seed 1 the other rows prune those prefixes and nothing shows. The
  decode run at seed 6 catches it with the new bound (``DECODING 1 at clk
  349053, 53160 cycles after the epoch start, bound 53044``). At seed 3 it
  adds 1,040 cycles, which the margin covers. A decode run at seed 6 in the
  derivative's run list would catch it, as would a decode in which row 4's
  entry 15 alone completes the path of a key that every other row lists.

Counter saturation
------------------

``make saturation-r8`` ran 6,604,904 cycles at eight rows (``reset done,
ROWS 8``) and ``make saturation`` 6,605,034 at six, each with its 4 reports
as the scenario expects, and both ended in ``SATURATION PASS`` (8 s and
6 s).

Missed true keys
----------------

``python3 model/decode_budget.py`` now also prints, for full lists of 32
entries, the true keys that each seed misses, because a full row dropped
one of their buckets. Its budget figures did not change. At commit
``afe48b0``:

====  =========================  =========================
Seed  Six rows                   Eight rows
      (found, missed, dropped,   (found, missed, dropped,
      false)                     false)
====  =========================  =========================
1     28, 5, 5, 12               27, 6, 6, 0
2     23, 12, 12, 23             20, 15, 18, 0
3     24, 10, 10, 25             19, 16, 19, 0
4     30, 3, 3, 31               30, 3, 3, 0
5     26, 8, 7, 14               24, 10, 10, 0
6     29, 5, 5, 27               25, 9, 9, 0
7     25, 10, 10, 15             23, 12, 15, 0
8     29, 4, 4, 19               25, 9, 9, 0
9     28, 6, 6, 23               25, 9, 9, 0
10    28, 6, 7, 22               25, 9, 11, 0
====  =========================  =========================

Eight rows give no false candidate, but miss 3 to 16 true keys of 33 to 35,
where six rows miss 3 to 12 with 12 to 31 false candidates.

Not run
-------

* The runs at seeds 1 to 8 are at RTL only. Sign-off's gate-level runs use
  the default seed and were not run here.
* Mutant 28 of the eight-row draw has no test that catches it at the
  default seed.
* Coverage and mutants at eight rows with the committed tests file, whose
  overrun run does not end there. The bench at commit ``59ea7a8`` passed
  every other run at eight rows and measured 500.4 headers per 1,000
  cycles.
