review-3: a third draw of mutants and DRC windows
=================================================

What was run
------------

As a further review of the signed-off design, both levels were run with ``--only mutants --seed 3`` and
``--only drc --seed 3`` on the layouts of ``signoff-full-2``, with the bench of commit 287b0a8. The bench was then
improved, and the mutants of all three draws were run again with the bench of commit 5ff90fb (``--only
bench,coverage,mutants,gatesim`` for the first draw, ``--only mutants --seed 2`` and ``--seed 3`` for the
others).

Result of the third draw, before the bench changes
--------------------------------------------------

::

  sched_part    PASS  drc          3 of 3 items passed, 202 s
                        note: the deck ran on 36 of the die's 150 windows; --seed draws others
                PASS  mutants      all 29 of 30, control 20 of 20 (1 others proved equivalent)
  rideau_sched  PASS  drc          3 of 3 items passed, 2117 s
                        note: the deck ran on 309 of the die's 1541 windows; --seed draws others
                PASS  mutants      all 28 of 30, control 18 of 20

Neither level has a DRC marker outside the rules that stock blocks break in the third sample either. Counted by
the window files of the three runs, the samples together covered 71 of the partition's 150 windows and about
595 of the top's 1,541.

Two survivors were faults that the bench could have seen:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Change to the bench
   * - Bit 4 of a software credit load dropped on gateway 2 (top 18)
     - Port 2 was only ever loaded with 200 and 100, which have bit 4 clear, and the other ports' loads of 20
       were not read back
     - ``registers_write_read`` adds 0x5A and then 0xA5 to each port in turn and reads every port back
   * - Top bit of the grant arbiter's last beam served held at 0 (partition 9)
     - No test checked how a partition shares its grants among beams on one gateway
     - ``partitions_rotation_over_beams``: every beam of a partition on one gateway, backlogged; each beam must
       send a tenth of the partition's share at full rate, and the counts of a partition's beams must lie within
       one of each other on single credits 16 cycles apart

Each was seen to fail on a copy of the RTL with the fault made by hand, in every port or partition. At full
rate alone the arbiter fault went unseen in three partitions of eight, because the lock of recently served beams
reorders the rotation, so the check on spaced credits was added, where it sends 0 to 8 descriptors a beam in
every partition.

The class pairs subtest also moves its beam along in eight phases, so that every beam gets pairs, in place of
one fixed beam a partition. This was tried against the third survivor below (the served class of one selector
not updated): with that fault made by hand in every selector, the pairs catch it on 3 beams of 64, so it stays
listed.

Result after the bench changes
------------------------------

::

  first draw
  sched_part    PASS  bench, coverage (100% of lines and branches), gatesim
                PASS  mutants      all 26 of 30, control 18 of 20 (unchanged)
  rideau_sched  PASS  bench, coverage (100% of lines, 99.8% of branches), gatesim
                PASS  mutants      all 27 of 30, control 20 of 20 (unchanged)
  second draw (--seed 2)
  sched_part    PASS  mutants      all 29 of 30, control 15 of 20 (unchanged)
  rideau_sched  PASS  mutants      all 28 of 30, control 18 of 20 (unchanged)
  third draw (--seed 3)
  sched_part    PASS  mutants      all 30 of 30, control 20 of 20
  rideau_sched  PASS  mutants      all 29 of 30, control 18 of 20

The third draw's remaining survivors, and why each stands, are listed in the plan (section Known weaknesses).

The bench's eleven runs take 36 s in all under load, against sign-off's limit of 40.

Not run here: the sign-off checks other than those named, which stand from ``signoff-full-2``.
