review-5: a fifth and a sixth draw of mutants, and tests for their survivors
=============================================================================

What was run
------------

Sign-off's mutants were drawn twice more at both levels (``--only mutants --seed 5`` and ``--seed 6``), with
the bench of commit 4c4476d, on the layouts of ``signoff-full-3``. At the top, both draws missed the bar of the
``all`` draw:

::

  rideau_sched seed 5  FAIL  mutants  all: 80 % (at least 85), 24 of 30 caught; control 16 of 20
  rideau_sched seed 6  FAIL  mutants  all: 80 % (at least 85), 24 of 30 caught (1 set aside); control 16 of 20
  sched_part   seed 5  PASS  mutants  4 survivors
  sched_part   seed 6  PASS  mutants  5 survivors

Each survivor was read against the RTL. Nine were faults that the bench could have seen. Six of them now have a
check that catches sign-off's own mutant (commits 7240700 and 56ff805); the other three, all in the late link,
are discussed below. Each new check was run against sign-off's mutant, with the mutant bench rebuilt from the new
bench and run with ``+signoff_mutant=N``, and on the clean design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Change to the bench
   * - Read port of ``RATE_ACTIVE`` for one beam taking beam b XOR 4 (top 11, fifth draw)
     - Active rates were read back only after reset and after writes without a commit, when all are 0
     - ``registers_active_after_commit``: every beam gets a rate of its own and a gateway other than its reset
       one, and all 128 active registers are read back after the commit
   * - Reset value of one shaper's credit difference 1/16 byte off (top 13, fifth draw)
     - The eligible-at-zero subtest started from a floor that a clamp had set, which hides the reset value
     - ``shaping_eligible_at_zero_every_beam`` takes every beam to exactly 0 from a core reset with no capacity
       committed, then to +256 bytes from the clamped floor
   * - Gateway 0's credit counter wrapping, not saturating, on a load that meets a grant (top 5, sixth draw)
     - Saturation was tested only with no traffic
     - ``registers_credit_load_beside_grants``: two loads of 255 credits in a row on each stalled port while
       grants use the first; each port must send more than 255 descriptors
   * - Bit 2 of partition 0's last beam held at 1 in one compare of the grant rotation (top 0, sixth draw)
     - With all eight beams backlogged the next beam in rotation is never past a skipped one
     - ``partitions_rotation_over_beams``: three more rounds with only beam 3 and one of beams 5 to 7 of each
       partition backlogged, which must take turns on spaced credits
   * - ACM recomputation enabled in every commit state (top 101, sixth draw, control)
     - No ACM update arrived while a software load ran
     - ``commit_acm_during_load``: updates of 16 beams every 16 cycles from the write to ``CTRL``; every updated
       beam must reach the rate of its new MODCOD after the commit and two strobes
   * - Bit 1 of one beam's candidate tag held at 0 (partition 5, sixth draw)
     - The light round of the class-order subtest used an inverse weight of 8, so no tag had bit 1 set
     - ``selection_close_and_heavy_tags`` gains a round with an inverse weight of 1
   * - Late link recording the wrong queue, bit 5 held at 0 in partition 3 (top 23, fifth draw), bit 4 inverted
       in partition 6 (top 22, sixth draw), and a dequeue that never takes a pending link in partition 0
       (top 108, fifth draw)
     - The empty-pool subtest runs in partition 2 alone, and the race of a dequeue with a pending link is rare
     - none kept; see below

The late-link faults took three tries. A form of ``queues_late_link_after_empty_pool`` that used up the pool of
every partition at once caught sign-off's mutants in partitions 0 and 3 in one form and in partition 3 alone in
another, but never the one in partition 6, even with 400 rounds in place of 150. A probe in a copy of the RTL,
with the queue bit inverted in every partition, counted the dequeues of a linking queue during its link: over
400 rounds, between 1 and 11 in six partitions and none in partitions 2 and 3. The race depends on the exact cycles of two credit pulses and of the slot that the link waits for, so no amount of
random traffic reaches it in every partition. The form costs 13,000 cycles in one run, and the committed subtest
was kept. A directed case per partition that sweeps the offset between the freed slot and the grant is the
remaining fix.

The multiplier survivor of the fifth draw (top 94, control) was also given a test, a burst of ACM updates to all
64 beams with strobes during the stream, with odd beams on a MODCOD of half the efficiency. A copy of the RTL
with both byte products enabled in every cycle fails it with 464 errors, but sign-off's mutant enables the low
product alone. A commit then gives one beam its neighbour's low product, an error of at most one byte a tick,
which no bound of the bench can see within a run. The burst stays in the bench.

Survivors that stand, with the reason:

- equal in behaviour: the low product's bit 6 inverted or bit 2 held at 1 in the sum (top 7, fifth draw; top 17,
  sixth draw), since the low eight bits of the low product reach only the product's low eight bits, which are
  cut off; the partition port's ``cfg_valid`` reset value held at 1 and the partition's sampled copy of it
  (top 96, sixth draw; partition 90, sixth draw), the tag calculator's departure valid left out of reset
  (partition 91, fifth draw), each of which follows a flop that is cleared in the first cycle of a reset; the cap
  write decode ignoring its valid (top 99, sixth draw), since the address and data flops change only with the
  valid; and the regfile's write clock inverted (top 29, sixth draw), which moves each write half a cycle earlier
  in a simulation without delays, where the store's forwarding covers every read of a pending write;
- a choice the specification leaves free: ACM recomputation held off in the one cycle in which the commit state
  leaves waking (top 7, sixth draw), and the sweep rotation moving on while a fresh class waits (top 102, sixth
  draw);
- unreachable: a spill granted beside a late link to the same bank (top 17, fifth draw), since a link needs an
  empty pool and a spill a full cache;
- a choice among free lists: the refill rotation (top 103, fifth draw; partition 5, fifth draw; partition 17
  and 25, sixth draw) and the spill request testing the wrong list (partition 105, fifth draw), each of which
  holds a refill or a spill back by a cycle or takes another list;
- power only: one partition's quiet count with bit 3 inverted, which closes the gate after 25 quiet cycles in
  place of 17 (top 26, fifth draw), the quiet count left out of reset (partition 101, fifth draw), a bank enabled
  in every cycle (top 93, fifth draw), and the partition gate's test enable held at 1 (partition 15, sixth draw).

A probe while reading these found a fault that no mutant showed: descriptors accepted before the first commit
after a core reset leave on gateway 0, whatever ``MAP_ACTIVE`` reads. It is described in the plan (section Known
weaknesses), and the interface note now requires a commit before any gateway credit is loaded.

Result
------

The first draw was run with ``--only bench,coverage,mutants,gatesim`` and the others with ``--only mutants --seed
N``, with the bench of commit 56ff805, on the same layouts:

::

  rideau_sched  PASS  bench, coverage (100% of lines, 99.8% of branches), gatesim
  sched_part    PASS  bench, coverage (100% of lines and branches), gatesim

.. list-table::
   :header-rows: 1

   * - Mutants caught, all / control
     - Bench 4c4476d
     - Bench 56ff805
   * - ``rideau_sched``, first draw
     - 27 / 20 (``signoff-full-3``)
     - 27 / 20
   * - ``rideau_sched``, fifth draw
     - 24 / 16
     - 26 / 16
   * - ``rideau_sched``, sixth draw
     - 24 / 16 (one set aside)
     - 26 / 17 (one set aside)
   * - ``rideau_sched``, fourth draw
     - 28 / 19 (``review-4``)
     - 28 / 19 (one proved equivalent)
   * - ``rideau_sched``, second draw
     - 28 / 20 (``review-4``)
     - 27 / 19 (one proved equivalent)
   * - ``sched_part``, first draw
     - 26 / 18 (``signoff-full-3``)
     - 26 / 18
   * - ``sched_part``, fifth draw
     - 29 / 17 (one proved equivalent, one set aside)
     - 29 / 17 (the same)
   * - ``sched_part``, sixth draw
     - 26 / 19 (one proved equivalent)
     - 27 / 19 (the same)
   * - ``sched_part``, fourth draw
     - 29 / 19 (``review-4``)
     - 29 / 19 (one proved equivalent)
   * - ``sched_part``, second draw
     - 29 / 15 (``review-4``)
     - 29 / 15 (one set aside)

The bench of commit 4c4476d is that of commit ee36c4f, with which ``review-4`` ran. The third draw was not run
again; with the bench of commit ee36c4f it caught 30 of 30 and 20 of 20 at both
levels (``review-4``).

A run of the first draw at the top with the bench of commit 7240700, before the two subtests were made cheaper,
gave the same figures. The third draw, and the seventh run of the chain onwards, were stopped for the landing.

The top's second draw lost one catch. Its mutant 29 holds bit 19 of the multiplier's capacity register at 0 on
the hold path, so a result of 128 bytes a tick or more is cut only when a commit stalls the pipeline in the cycle
after the result. ``commit_acm_above_128_bytes_across_commits`` caught it with the bench of commit ee36c4f, when
one of its frames happened to stall such a result. The write of a second efficiency entry at the start of the
subtest moves the frames by one APB access against the free-running sweep, and no frame stalls such a result
now, nor does the burst, whose odd beams take 72 bytes a tick. Writing that entry after the frames would give
back the old timing; the catch rests on timing either way, and a frame per sweep phase is the real fix. Mutant 91
of that draw (the tag calculator's busy flag) was proved equivalent in one earlier run and survives here, as in
the others.

The bench's eleven runs take 966,163 cycles in all, against 918,088 at commit ee36c4f. On this machine their
times varied by 15% between repeats. Run one after the other, in turns with the bench of commit ee36c4f, they
took 41.2 s against 41.7 s for the old bench; on a quieter machine earlier, 38.1 s against 36.9 s. Sign-off's own
count, which is advice, not a bar, was over its 40 s at both levels with the bench of commit 56ff805: 40 s at the
top and 49 s in the partition's run, where the same bench is used, against no note for the bench of commit
ee36c4f in ``signoff-full-3``. It was 45 s for the bench of commit 7240700 in a run that shared the machine with
a build.

Not run here: the sign-off checks other than those named, which stand from ``signoff-full-3``.
