review-4: tests for survivors of earlier draws, a fourth draw and a fourth DRC sample
=====================================================================================

What was run
------------

Four survivors of earlier draws were faults that the bench could have seen (three of the third draw and the
tick phase of the second). The bench gained a subtest for each, in commits be5d4cd and af5b8cf. Sign-off's
mutants were then run at both levels for the first three draws and for a new fourth one (``--only
bench,coverage,mutants,gatesim`` for the first draw, ``--only mutants --seed N`` for the others), on the layouts
of ``signoff-full-2``. The fourth draw left two more faults that the bench could have seen, both in the
partition, and the bench gained one more subtest (commits 5b6f05b and ee36c4f). Every run was then repeated with
that bench.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Change to the bench
   * - Partition 4's symbol tick left out of reset (top 96, second draw)
     - No test depended on the tick phase in more than one partition
     - ``shaping_tick_phase_every_partition``: resets that end on an even and then on an odd cycle, and in every
       partition the gap between two services of one backlogged beam, which depends on the tick phase of the
       first service and must agree across partitions and resets (37 or 38 cycles)
   * - One beam's settled flag compared against a floor with bit 25 held at 1 (top 4, third draw)
     - Every test that waits for sleep used the default burst allowance of 4,096 bytes
     - ``power_sleep_with_large_burst``: every partition must sleep after one descriptor on every beam with a
       burst allowance of 12,288 bytes
   * - Partition 1's wake request lingering 9 cycles in place of 16 (top 102, third draw)
     - No test measured the latency of a descriptor that follows another one closely
     - ``power_wake_held_between_arrivals``: series of eight descriptors 2 to 16 cycles apart to every
       partition; each one after the first must reach its port at least 4 cycles sooner than the first, which
       waited for the wake round trip (21 to 28 cycles against 35)
   * - Served class of beam 23's selector not updated (top 92, third draw)
     - The activation subtest, which catches it, ran on eight beams only
     - ``selection_own_arrival_every_beam``: its same-class check on all 64 beams, for two classes each
   * - Top bit of the tag multiplier's low product lost (partition 24, fourth draw)
     - No class weight was above 33,825 together with services close enough in tag for a change of 2^20 to
       reorder them
     - ``selection_close_and_heavy_tags``: every class of all 64 beams filled with no port credit, then drained,
       once with an inverse weight of 8 on every class and lengths of 1 to 63 bytes, six descriptors a class,
       and once with weights of 47,535 to 65,535 and lengths of 16 to 63 bytes; the model checks the class order
   * - Bit 9 of the tag lost in the sweep of class 1 of beam 6 (partition 29, fourth draw)
     - With the default weight of 256, no tag was within 512 of the virtual time when swept
     - the same subtest, whose light round keeps every tag within 504 of the virtual time

Each subtest was seen to fail on a copy of the RTL with its fault made by hand in every instance. The wake,
sleep, activation and class-order subtests then fail in every partition or on every beam. The tick-phase subtest
compares the partitions with each other, and sign-off's mutant in partition 4 alone is caught by it.

The class-order subtest took three tries. A light round with weights of 1 to 7 and lengths of up to 40 bytes
caught the sweep fault, made by hand for every class, on 14 beams of 64 only, since few tags then had bit 9 set.
With weights of 2 to 14, lengths of up to 63 bytes and four descriptors a class (commit 5b6f05b) it failed on all
64, but sign-off's mutant loses the bit in the sweep of class 1 only, whose tags never reached 512 there, and it
survived. With a weight of 8 on every class and six descriptors a class (commit ee36c4f), a copy of the RTL with
the bit lost in the sweep of any one class, tried for each of the seven, fails on all 64 beams.

Result
------

With the bench of commit af5b8cf (before the class-order subtest) and of commit ee36c4f:

::

  rideau_sched  PASS  bench, coverage (100% of lines, 99.8% of branches), gatesim
  sched_part    PASS  bench, coverage (100% of lines and branches), gatesim

.. list-table::
   :header-rows: 1

   * - Mutants caught, all / control
     - Before (review-3)
     - Bench af5b8cf
     - Bench ee36c4f
   * - ``rideau_sched``, first draw
     - 27 / 20
     - 27 / 20
     - 27 / 20
   * - ``rideau_sched``, second draw
     - 28 / 18
     - 28 / 19
     - 28 / 20 (one proved equivalent)
   * - ``rideau_sched``, third draw
     - 29 / 18
     - 30 / 20
     - 30 / 20
   * - ``rideau_sched``, fourth draw
     - not drawn
     - 28 / 19
     - 28 / 19
   * - ``sched_part``, first draw
     - 26 / 18
     - 26 / 18
     - 26 / 18
   * - ``sched_part``, second draw
     - 29 / 15
     - 29 / 15
     - 29 / 15
   * - ``sched_part``, third draw
     - 30 / 20
     - 30 / 20
     - 30 / 20
   * - ``sched_part``, fourth draw
     - not drawn
     - 27 / 19
     - 29 / 19

With the bench of commit 5b6f05b, every figure was that of commit af5b8cf except the partition's fourth draw,
which caught 28 of 30, the multiplier fault among them, while the sweep fault survived.

In the last run of the second draw, sign-off proved the tag calculator's busy flag ignoring its issue stage (top
91) equivalent, as it had once before; in the other runs it survives. The remaining survivors, and why each
stands, are listed in the plan (section Known weaknesses). One of them, an enqueue issued with one or no cached
slot while the free lists hold more (partition 96, second draw), was looked at again. A probe in a copy of the RTL
found cycles in which the fault changes the decision to issue in seven of the eleven runs, so the bench reaches
it. The bench still passed with the fault made in every partition: the descriptor is linked later or issued
again, and no port shows the difference.

The bench's eleven runs take 35.8 s in all without load (``make bench`` at commit ee36c4f), against sign-off's
limit of 40. The power test now runs 38,855 cycles in place of 30,149, the shaping test 184,621 in place of
172,506, and the selection test 77,831 in place of 46,633.

A fourth sample of DRC windows
------------------------------

Both levels were also run with ``--only drc --seed 4`` on the same layouts:

::

  sched_part    PASS  drc          3 of 3 items passed, 216 s
                        note: the deck ran on 36 of the die's 150 windows; --seed draws others
  rideau_sched  PASS  drc          3 of 3 items passed, 2152 s
                        note: the deck ran on 309 of the die's 1541 windows; --seed draws others

Neither level has a marker outside the rules that stock blocks break. Counted by the window files of the four
samples, they covered 82 of the partition's 150 windows and about 710 of the top's 1,541 (71 and 595 after
three).

``make ci`` passed in a clean clone of commit 118e4c9 (6 of 6 steps, 17 minutes).

Not run here: the sign-off checks other than those named, which stand from ``signoff-full-2``.
