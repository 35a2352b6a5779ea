review-6: the late-link race on purpose, a certain catch of the capacity bit, and a shorter bench
=================================================================================================

What was run
------------

Four survivors named in ``review-5`` were faults that the bench reached only by chance or not at all: three in
the late link at the top (23 and 108 of the fifth draw, 22 of the sixth) and bit 19 of the multiplier's capacity
register on its hold path (top 29, second draw). The bench gained a directed subtest for the first three and a
change of strobe timing for the fourth (commits 75e7937 and 35645d6). It was then made shorter where runs repeat
one state (commit a617c9b). Each new check was run against sign-off's own mutant, on a mutant bench rebuilt from
the new bench and run with ``+signoff_mutant=N``, and on the clean design. Sign-off's checks were then run with
the bench of commit a617c9b, on the routed layouts that a full sign-off run had left in the build folder.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Change to the bench
   * - Late link recording the wrong queue, bit 5 held at 0 in partition 3 (top 23, fifth draw) and bit 4
       inverted in partition 6 (top 22, sixth draw), and a dequeue that never takes a pending link in
       partition 0 (top 108, fifth draw)
     - The race of a dequeue with a pending link came from random credit timing, in one partition at a time
     - ``pool_dequeue_beside_late_link``: in every partition in turn, with every slot in use, a grant for
       beam 7 follows by 0 to 7 cycles the grant for beam 6 that frees the slot of a late link to beam 7's only
       descriptor
   * - Bit 19 of the capacity register held at 0 on the hold path (top 29, second draw)
     - The four strobes during the stream of 64 recomputations were 42 cycles apart, so every commit stalled a
       result of the same parity, and the odd beams take 72 bytes a tick
     - ``commit_acm_above_128_bytes_across_commits``: eight strobes 21 cycles apart, so that the commits stall
       even beams, at 144 bytes a tick, as well as odd ones

The new subtest takes over the fill of ``pool_late_link_to_a_lone_head``, which now starts from its end. Each
partition in turn has beam 6 alone on gateway 1 and beam 7 alone on gateway 2, so that single credits on those
ports reach it and no other partition. Two descriptors for class 0 of beam 7 wait for slots. A first grant for
beam 6 frees the slot that the first one takes, unlinked. A second grant frees the slot with which the second
one starts a late link to the first, and the grant for beam 7 follows at the swept offset. Two descriptors for
beam 6 then take back the two slots, so that every offset starts from the same state. A probe in a copy of the
bench counted the dequeues that took a pending link: at offsets 4 and 5 in each of the eight partitions, and at
no other offset. The sweep first ran over 12 offsets, and was cut to 8 once the probe showed where the race
falls.

A probe of the commit subtest in a copy of the bench showed where the commits of the stream fall:

::

  PROBE stall cycle 78150 kind 0 beam 2 capacity 8fff7
  PROBE stall cycle 78171 kind 0 beam 23 capacity 47ffb
  PROBE stall cycle 78192 kind 0 beam 44 capacity 8fff7

Sign-off's mutants, each on its mutant bench built from the code of the bench of commit a617c9b:

::

  top 23, fifth draw   [pool_dequeue_beside_late_link] handle 57b3750348 left as beam 31 class 0 length 505,
                       accepted as beam 29 class 0 length 505
  top 108, fifth draw  [pool_dequeue_beside_late_link] handle b2e5ee3063 left as beam 7 class 0 length 1400,
                       accepted as beam 2 class 6 length 1400
  top 22, sixth draw   [pool_dequeue_beside_late_link] handle e38efceef5 left as beam 55 class 0 length 573,
                       accepted as beam 49 class 0 length 573
  top 29, second draw  [commit_acm_above_128_bytes_across_commits] beams updated across commits: beam 44 sent
                       24000 bytes in 3000 cycles, its capacity gives at least 175038

Each fails its run (``pool`` or ``commit``) with BENCH FAIL. Without a mutant, the same mutant benches pass both
runs.

Shorter runs
------------

The credit stall of ``shaping_capacity_and_credit_stall`` (DR-9) was 100,000 cycles. A beam of 1 byte a tick,
the smallest capacity in the subtest, falls from its last charge to the floor of its 4,096-byte allowance within
about 11,200 cycles, and from then on the stall repeats one state. It is now 20,000 cycles. The rounds of
``queues_pool_returns_full`` now end once every partition has raised its hold flag. No check or subtest was
dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, bench 56ff805
     - Cycles, bench a617c9b
   * - workload
     - 30,557
     - 30,557
   * - queues
     - 129,537
     - 128,997
   * - shaping
     - 188,670
     - 108,688
   * - commit
     - 108,406
     - 108,406
   * - power
     - 38,855
     - 38,855
   * - fade
     - 81,263
     - 81,263
   * - registers
     - 88,666
     - 88,666
   * - partitions
     - 110,627
     - 110,627
   * - selection
     - 82,097
     - 82,097
   * - pool
     - 58,674
     - 73,142
   * - resets
     - 48,811
     - 48,811
   * - all eleven
     - 966,163
     - 900,109

Result
------

The first draw was run with ``--only bench,coverage,mutants,gatesim`` at both levels, and the fifth, sixth
and second draws at the top with ``--only mutants --seed N``, with the bench of commit a617c9b, one run at a
time:

::

  rideau_sched  PASS  bench, coverage (100% of lines, 99.8% of branches), gatesim (22 of 22), mutants
  sched_part    PASS  bench, coverage (100% of lines and branches), gatesim (22 of 22), mutants
  rideau_sched  first draw   all: 90 % (at least 85), 27 of 30 caught; control 20 of 20
  rideau_sched  fifth draw   all: 90 % (at least 85), 27 of 30 caught; control 17 of 20
  rideau_sched  sixth draw   all: 90 % (at least 85), 27 of 30 caught (1 set aside); control 17 of 20
  rideau_sched  second draw  all: 93.333 % (at least 85), 28 of 30 caught; control 19 of 20
  sched_part    first draw   all: 86.667 % (at least 85), 26 of 30 caught; control 18 of 20

.. list-table::
   :header-rows: 1

   * - Mutants caught, all / control
     - Bench 56ff805 (``review-5``)
     - Bench a617c9b
   * - ``rideau_sched``, first draw
     - 27 / 20
     - 27 / 20 (two proved equivalent)
   * - ``rideau_sched``, fifth draw
     - 26 / 16
     - 27 / 17
   * - ``rideau_sched``, sixth draw
     - 26 / 17 (one set aside)
     - 27 / 17 (one set aside)
   * - ``rideau_sched``, second draw
     - 27 / 19 (one proved equivalent)
     - 28 / 19 (one proved equivalent)
   * - ``sched_part``, first draw
     - 26 / 18
     - 26 / 18

No mutant that the bench of commit 56ff805 caught in these draws survives. The survivors of the fifth and sixth
draws at the top are those that ``review-5`` gave a reason for, less the three late-link faults: 7, 17, 26, 93,
94 and 103 in the fifth draw, and 7, 17, 29, 96, 99 and 102 in the sixth. The second draw at the top is back to
the 28 of 30 of ``review-4``, with mutant 29 caught. Its survivors are 3 (the ACM flag set on every configuration
entry), 8 (the reset of partition 0's ``enq_credit`` flop left out) and 91 (the tag calculator's busy flag), which
the plan counts as equal in behaviour or power only.

Sign-off's own count of the bench's eleven runs was 41 s at both levels (``rtl_simulation_s`` 41.1 at the top,
41.2 in the partition's run), against 40 s and 49 s in ``review-5``, and still over its advice of 40 s:

::

  PASS  bench        15 of 15 items passed, 122 s
          note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The machine was shared with other flows during these runs, and times on it varied by 15% between repeats in
``review-5``. The cut of 66,054 cycles is 6.8% of the bench. In single runs on this machine the shaping run fell
from 5.6 s to 3.1 s and the pool run rose from 2.8 s to 3.6 s. The largest subtests left, such as
``partitions_hold_levels`` (2.5 s in a timed run) and the rate windows of
``commit_acm_above_128_bytes_across_commits`` (1.7 s), cover different beams in each step, so they were not
cut.

Not run here: ``make ci``, whose time with this bench is not known, the second, third and fourth draws in the
partition and the third and fourth draws at the top, and the sign-off checks other than those named, which
stand from ``signoff-full-3``.
