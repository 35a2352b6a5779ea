review-1: a second draw of mutants and DRC windows
==================================================

What was run
------------

Sign-off draws its mutants and its DRC windows from a seed. As a review of the signed-off design, both levels
were run again with ``--only drc,mutants --seed 2`` on the layouts of ``signoff-full-1``, with the bench of commit
042ff8b. The bench was then improved, and the mutants of both draws were run again (``--only
bench,coverage,mutants,gatesim`` for the first draw, ``--only mutants --seed 2`` for the second).

Result of the second draw, before the bench changes
---------------------------------------------------

::

  sched_part    PASS  drc          3 of 3 items passed, 459 s
                        note: the deck ran on 36 of the die's 150 windows; --seed draws others
                PASS  mutants      all 27 of 30, control 15 of 20
  rideau_sched  PASS  drc          3 of 3 items passed, 3659 s
                        note: the deck ran on 309 of the die's 1541 windows; --seed draws others
                FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Neither level has a DRC marker outside the rules that stock blocks break, in the second sample of windows either.

The top's draw missed the bar by one mutant. Three survivors of the two draws were faults that the bench could
have seen, and each now has a test:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Change to the bench
   * - Occupancy margin 48 in place of 32 (partition 3)
     - The hold levels were tried on beams 1 to 3 of each partition only
     - Every beam of partition 0 stops one short of its hold level in one step and at it in the other
   * - Ninth bit of the hold sum stuck at 0 (top 25)
     - No hold level was above 256 descriptors
     - Two steps at a cap of 256, every beam of every partition at its hold level of 224
   * - Bit 9 of class 0's inverse weight stuck at 0 (partition 30)
     - No class weight in the pairs subtest had bit 9 set
     - The other classes' weight there is 1,536 in place of 1,024
   * - One efficiency entry cleared after reset (top 1)
     - The registers subtest wrote 20 random entries of 64
     - Every entry is written and read back

A lower bound on a lone beam's rate, at a capacity just above 128 bytes a tick, was added as well. It did not
catch the top bit of the capacity multiplier's output held at 0 (top 29). That bit is lost only while the
configuration pipeline holds, which it does in the one cycle in which a commit issues, so it needs an ACM capacity
above 128 bytes a tick in the multiplier's last stage in exactly that cycle. No test arranges it.

Result after the bench changes
------------------------------

::

  first draw, benches of commits e6e000d and cf06526 (the same figures)
  sched_part    PASS  mutants      all 26 of 30, control 18 of 20 (unchanged)
                PASS  bench, coverage (100% of lines and branches), gatesim
  rideau_sched  PASS  mutants      all 27 of 30, control 20 of 20 (unchanged)
                PASS  bench, coverage (100% of lines, 99.8% of branches), gatesim
  second draw (--seed 2), bench of commit cf06526
  sched_part    PASS  mutants      all 29 of 30, control 15 of 20
  rideau_sched  PASS  mutants      all 27 of 30, control 16 of 20

The remaining survivors of the second draw, and why each stands, are listed in the plan (section Known
weaknesses). Those of the first draw are the same as in ``signoff-part-4`` and ``signoff-top-5``.

.. list-table::
   :header-rows: 1

   * - Mutants caught, second draw
     - Before
     - After
   * - ``sched_part``, all / control
     - 27 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
   * - ``rideau_sched``, all / control
     - 25 of 30 (bar 26) / 16 of 20
     - 27 of 30 / 16 of 20

The partitions test now runs 84,801 cycles in place of 36,898.

Not run here: the sign-off checks other than those named, which stand from ``signoff-full-1``.
