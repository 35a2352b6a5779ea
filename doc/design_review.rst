Rideau-SCHED design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each fault below was
shown with a concrete failing case. The plan was then fixed, and each fix is
covered by a test or a run. A second set of cases, found later by reading the
plan and the requirements, the faults found while writing the
specification, and one found later by a probe of the bench, are in the same
table.

Severity is high where descriptors are lost, duplicated or reordered, or a
required rate or latency is missed, medium where the service is unfair or
stalls without loss, and low where only margin is at stake.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - A dequeue reads queue q's entry and writes it 4 cycles later. An
       enqueue to q reads 1 cycle after the dequeue and writes 1 cycle later.
       The dequeue's late write restores the old count, so a descriptor is
       stranded or a slot lost.
     - high
     - No write is built from a read older than another write to the same
       entry that lands first. Field write masks give the tail to the enqueue
       side and the head to the dequeue side. Reads and pending writes both
       take forwarded values of the shared count.
     - Bench ``queues``, ``queues_enqueue_beside_dequeue``; unit bench of the queue engine; queue pipeline model, which fails with the forwarding switch off
   * - DR-2
     - An idle class keeps an old finish tag while another class moves
       ``v_b`` by 1.5 x 2^31. Modulo 2^32 the old tag reads as ahead, so the
       idle class restarts far in the future and starves.
     - high
     - Every queue's tag is held in the selector's flops and idle tags are
       clamped up to ``v_b`` by a sweep, one class per beam per cycle. One
       service adds less than 2^30.
     - Bench ``queues``, ``queues_idle_tag_after_wrap``; partition unit bench against unbounded tags
   * - DR-3
     - Grants on a fixed cycle parity. Identical partitions reset together
       all sit on one parity, so four ports carry two descriptors per cycle.
     - high
     - A partition takes a grant on either parity, at most one every two
       cycles. The allocator masks last cycle's grantee.
     - Bench ``workload``, ``workload_contiguous_map`` and ``workload_alternate_map``: 4,000 per 1,000 cycles each
   * - DR-4
     - A partition decides to sleep as a descriptor is sent to it on a stale
       ``awake``. The gated port flop misses the descriptor, whose credit is
       never returned.
     - high
     - The top sends only when it sees ``awake`` and has held ``wake`` for the
       round trip. The partition never closes its gate while it sees ``wake``.
     - Bench ``power``, ``power_arrival_across_sleep`` and ``power_configuration_across_sleep``; RTL assertion in the partition that no transfer meets a closed gate
   * - DR-5
     - An ACM update just before every strobe keeps a recomputation in flight,
       so a pending remap commit waits for ever.
     - high
     - Only recomputations started by register writes hold a commit back. An
       ACM result goes in on either side of a commit.
     - Bench ``commit``, ``commit_with_acm_before_every_strobe``
   * - DR-6
     - The commit request arms one cycle before a strobe with a partition
       asleep. That partition takes the commit late or loses it.
     - high
     - A request wakes every partition. A strobe is eligible only when every
       partition has been seen awake for the round trip, the pipeline has
       drained and no write-started recomputation is in flight.
     - Bench ``commit``, ``commit_strobe_right_after_request`` and ``commit_with_sleeping_partitions``; RTL assertion that every partition takes the commit in one cycle
   * - DR-7
     - ``cls_ready`` driven from the owning partition's FIFO flag misses
       timing by 29 ps. With a registered flag, a FIFO far down the spine
       reports full late and overflows.
     - high
     - A 2-entry skid buffer drives ``cls_ready`` from a flop. Credit
       counters in the north end cap cover each spine FIFO.
     - Bench ``power``, ``power_bursts_to_partition_7``; ``cls_ready`` is a flop (placement timing, run P2)
   * - DR-8
     - A fading gateway stops its credits. Its beams fill one partition's
       pool, the classifier's head waits for that partition, and the whole
       hub stalls until the remap.
     - medium
     - A per-beam occupancy cap with a registered ``cls_hold`` flag for each
       beam.
     - Bench ``fade``, ``fade_gateway_0_credits_stop`` (60 us of stalled credits)
   * - DR-9
     - ``B_b`` is pulled up only while a beam is idle. A backlogged beam
       behind a stalled gateway banks credit and then bursts far over its
       capacity.
     - medium
     - ``B_b`` is raised to at least ``V_b`` minus the burst allowance every
       tick.
     - Bench ``shaping``, ``shaping_capacity_and_credit_stall`` and ``shaping_remap_onto_busy_gateway``; the window bound is checked on every departure
   * - DR-10
     - A queue's last descriptor is still in the tag pipeline when the next
       one arrives. Both descriptors get the same start tag and the class is
       charged once for two.
     - medium
     - An enqueue into a queue with a service in flight computes no start
       tag. The service decides from the live count once ``F`` is known.
     - Bench ``queues``, ``queues_class7_pairs``; queue pipeline model, which fails with the activation switch off
   * - DR-11
     - With a reserved tail slot for every queue, 64 slots stay empty and the
       961st descriptor finds no slot.
     - medium
     - A drained queue returns its reserved slot. With the pool empty, an
       enqueue is written unlinked and linked later by a read-modify-write.
     - Bench ``queues``, ``queues_every_slot_in_one_beam``; unit bench of the queue engine
   * - DR-12
     - The SRAM strips along the die's east and west edges draw about
       4.3 W/mm2. A 2.5% share for the top cannot hold with point feeds.
     - medium
     - The drop limit is split 0.3% in the partition and 2.7% in the top.
       Bumps are modelled as pads on the M9 straps, a column over each strip.
     - Static IR at both levels with 3 mW and 2 mW at the SRAMs and the workload's cell power: 0.22% in the
       partition (1.53 mV, ``signoff-part-4``) and 2.05% at the top (14.3 mV, ``signoff-top-5``), fed at 90
       bumps a rail, 810 points a rail on the M9 straps
   * - DR-13
     - SRAM inputs need about 55 ps of hold at the fast corner. About 1,900
       hold buffers per partition lie outside the cell count and outline.
     - low
     - About 2,000 hold cells are budgeted, with a 5 um channel between the
       bank columns, the kit's delay cells freed for hold repair and the
       SRAM clock pins on the register tree.
     - Hold repair at the clock tree put 78 cells in front of SRAM inputs (at most 1 on one input) and 460 in
       all, and sign-off reads +12.1 ps of hold at FF (runs ``final-3``, ``signoff-part-3``). The budget of
       about 2,000 was not needed, because the SRAM clock pins share the flops' latency.
   * - R-14
     - The pool is empty and queue q holds only A, with its link to B still
       pending. q is served in that window, so the read of A returns no valid
       next pointer and B is lost. Also, every 10-bit pointer code is a real
       slot, so none can stand for "null".
     - high
     - An unlinked tail is marked by a flop for each queue. A queue with a
       pending link is not servable, and the link's read and write get their
       bank cycles.
     - Bench ``queues``, ``queues_late_link_after_empty_pool``; bench ``pool``,
       ``pool_late_link_to_a_lone_head`` and ``pool_dequeue_beside_late_link`` (a dequeue at eight offsets
       beside a pending link), in every partition; unit bench of the queue engine (link window)
   * - R-15
     - An ACM update changes a beam's capacity, but shadow values become
       active only by a commit that software requests. The old capacity may
       stay active for hours.
     - high
     - Each ACM result requests a capacity-only commit at the next eligible
       strobe. Software's uncommitted shadow values stay in the top until
       software commits.
     - Bench ``commit``, ``commit_acm_capacity_only`` and ``commit_acm_above_128_bytes_across_commits``
   * - R-16
     - A faded gateway lets seven beams of one partition fill the pool to 952
       slots while the eighth beam is far below its cap. Its ``cls_hold`` stays
       low, the pool runs out and ``cls_ready`` stops the whole hub.
     - medium
     - All eight hold flags of a partition also rise when its free slots fall
       to 32, the number that can still arrive.
     - Bench ``fade``, ``fade_partition_pool_hold``
   * - R-17
     - After a core reset alone, a gateway's credit count is undefined. With
       a full restart the port overruns the gateway's buffer, with zero it
       may wait for ever. A gateway that still drains pulses after the
       release for entries that it held before the reset. Counted on top of
       software's load of its free entries, those pulses let each port send
       into a full buffer, and the descriptors are lost at the gateway.
     - high
     - Each port starts at zero credits and ignores ``gwN_credit`` from the
       core reset until the first ``GW_CREDIT[N]`` write after it. Software
       loads the free entries once the gateway has drained, and that load is
       the whole count.
     - Bench ``registers``, ``registers_credits_after_core_reset``; bench
       ``resets``, ``reset_credit_from_draining_gateways``
   * - R-18
     - A partition that sleeps right after a beam sends a long descriptor
       freezes the beam's debt. After hours asleep its next descriptor waits
       up to 73 us.
     - medium
     - A partition sleeps only when every beam's shaper is at its floor.
     - Bench ``shaping``, ``shaping_no_debt_after_idle``
   * - R-19
     - Once slots come from the free list, one refill needs the previous next
       pointer, which gives one slot every three cycles against the required
       one every two.
     - medium
     - Several free lists are spilled to and refilled from in rotation, so
       refill reads overlap. Each list node holds two free slots, because an
       enqueue into an empty queue takes two slots and lists of single slots
       supplied only 0.87 slots per cycle in the unit bench.
     - Bench ``queues``, ``queues_enqueue_rate_from_free_list``; unit bench of the queue engine (rate)
   * - R-20
     - With eligibility at ``B_b - V_b <= A`` and the floor at ``-A``, a beam
       sends up to ``K_b x W + 2A + L_max`` in a window, twice the allowance
       that DR-9's bound gives.
     - medium
     - A beam is eligible while ``B_b - V_b <= 0``, with the floor at ``-A``.
     - Bench ``shaping``: the window bound with one burst allowance holds on every departure
   * - R-21
     - The last finish tag of an idle queue is kept only in the queue-state
       store, which the sweep cannot reach, so the DR-2 clamp cannot be built
       as planned.
     - high
     - Every queue's tag lives in the selector's flops. The queue-state store
       holds head, tail and count.
     - Bench ``queues``, ``queues_idle_tag_after_wrap``
   * - R-22
     - A queue whose late link is still pending cannot be read past its
       tail, so it is skipped for up to 6 cycles. Another class of the beam
       with a later start tag can then go first.
     - low
     - None. The case needs an empty pool, and it changes only the order
       across classes of one beam, never within a class. Listed as a known
       weakness in the plan.
     - Bench ``queues``, ``queues_late_link_after_empty_pool`` (loss,
       duplication and order within each class)
   * - R-23
     - A beam is locked for 9 cycles after each service (tag pipeline and a
       three-stage selector), so one dequeue every two cycles needs five
       backlogged, eligible beams on the granted gateway, not three as
       planned.
     - low
     - None. Every map that the interface note allows gives each gateway at
       least eight beams, and the required rates hold.
     - Partition unit bench, departures per cycle against backlogged beams;
       bench ``workload``
   * - R-24
     - A partition does not know its index, so until the first commit after
       a core reset its active map gives gateway 0 to all its beams, while
       ``MAP_ACTIVE`` reads the top's reset map. With capacity 0 a beam is
       still eligible for its burst allowance, so a descriptor accepted
       before that commit leaves on gateway 0 once the port has credit. A
       rule that software commits before it loads credit does not hold this
       off, because a gateway that still drains gives the port credit.
     - medium
     - The egress allocator grants nothing until the first software commit
       after a core reset is active. A commit that changes only capacities
       does not count, since it copies the partitions' reset map again.
     - Bench ``resets``, ``reset_no_grant_before_first_commit``,
       ``reset_credit_loaded_before_first_commit`` and
       ``reset_capacity_commit_grants_nothing``
