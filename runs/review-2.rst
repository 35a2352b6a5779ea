review-2: tests for three survivors of the second mutant draw
=============================================================

What was run
------------

Three survivors of the top's second draw (``review-1``) were faults that the bench could have seen but did not.
The bench gained a subtest for each, and sign-off's bench, coverage, gate-level and mutant checks were run
again at both levels with the bench of commit 287b0a8 (``--only bench,coverage,mutants,gatesim`` for the
first draw, ``--only mutants --seed 2`` for the second), on the layouts of ``signoff-full-2``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Change to the bench
   * - Top bit of the capacity multiplier's output lost while the pipeline holds (top 29)
     - The pipeline holds only in the cycle in which a commit issues, and no test had an ACM capacity above
       128 bytes a tick in the multiplier's last stage in that cycle
     - ``commit_acm_above_128_bytes_across_commits``: eight frames, each with ACM updates at 144 bytes a tick
       for one beam of every partition in consecutive cycles and a strobe one cycle later than in the frame
       before, then a lower bound on the rate of all 64 beams
   * - The late link cancelled without a dequeue, in partition 6 only (top 92)
     - No test had a late link whose old tail was its queue's only descriptor (review item R-14 exactly)
     - ``pool_late_link_to_a_lone_head``: with every slot in use, slots are freed one at a time so that such
       a link starts in every partition with a third descriptor behind it, on two classes in turn
   * - The allocator's rotation mask for partition 6 moved in every cycle (top 101)
     - No test had a partition with backlogged beams on several gateways at once, where the partition's own
       rotation over its ready ports decides
     - ``partitions_rotation_over_gateways``: beams 0 to 3 of every partition on gateways 0 to 3, backlogged,
       and each gateway must carry at least a fifth of each partition's descriptors

The first form of the second subtest tried one class only, and the mutant still survived: in partition 6 that
link's target was slot 0, which an unlinked tail's null next pointer also names, so the lost link went unseen.
A copy of the RTL with the fault in every partition failed in the seven others. The second class links to
other slots (899 in partition 6), and the mutant is now caught. Each new subtest was also seen to fail on a
copy of the RTL with its fault made by hand. In the rotation subtest the design gives each partition 42 of its
168 descriptors on every gateway, and the faulty copy gives partition 6's gateway 3 only 20 of 137.

Result
------

::

  second draw (--seed 2)
  rideau_sched  PASS  mutants      all 28 of 30 (1 others proved equivalent), control 18 of 20
  sched_part    PASS  mutants      all 29 of 30, control 15 of 20 (unchanged)
  first draw
  sched_part    PASS  bench, coverage (100% of lines and branches), gatesim
                PASS  mutants      all 26 of 30, control 18 of 20 (unchanged)
  rideau_sched  PASS  bench, coverage (100% of lines, 99.8% of branches), gatesim
                PASS  mutants      all 27 of 30, control 20 of 20 (unchanged)

.. list-table::
   :header-rows: 1

   * - Mutants caught, second draw
     - Before
     - After
   * - ``rideau_sched``, all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 18 of 20

The tag calculator's busy flag ignoring its issue stage (top 91) was proved equivalent by sign-off in one
run of the second draw with an earlier form of these subtests, and survived in the others. It changes only power. The
remaining survivors of the second draw, and why each stands, are listed in the plan (section Known
weaknesses).

The bench's eleven runs take 30 s in all. The commit test now runs 97,528 cycles in place of 71,367, the pool
test 58,674 in place of 34,361, and the partitions test 92,751 in place of 84,801.

Not run here: the sign-off checks other than those named, which stand from ``signoff-full-2``.
