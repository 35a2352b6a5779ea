Rideau-SCHED interface
======================

Rideau-SCHED schedules forward-link packet descriptors for 64 spot beams onto
four feeder-link gateways. The top level, ``rideau_sched``, holds eight copies
of one hardened partition, ``sched_part``. Partition ``p`` serves beams ``8p``
to ``8p+7``. This note gives what is seen at the ports and registers of both
levels, with enough detail to verify the design from it. The plan, with the
algorithm, floorplan and clocking, is in the Rideau-SCHED plan.

Cycle counts are in ``clk`` cycles. "Cycle ``n``" is the clock period that
starts at rising edge ``n``. A registered input is sampled at edge ``n`` and
visible inside the design in cycle ``n``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns) in the functional mode, 100 MHz in scan shift.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released synchronously to ``clk`` by a two-flop synchronizer.
   * - ``presetn``
     - APB reset, active low. Asserted asynchronously, released synchronously to ``pclk``.

Minimum reset lengths:

* ``rst_n`` must stay low for at least 48 ``clk`` cycles. This covers the
  synchronizer, the reset pipeline to the partitions, and four ``pclk``
  cycles, so that the APB side always sees a core reset and ends an access
  that waits on the core.
* ``presetn`` must stay low for at least 4 ``pclk`` cycles.

A core reset alone (``rst_n`` low, ``presetn`` high):

* clears every queue, the free-slot pool, the virtual clocks, tags, per-beam
  sequence counters, the commit logic and every configuration register to its
  reset value given below;
* drops every descriptor held in the design, including those in the ingress
  and egress pipelines;
* sets the four gateway credit counters to 0. Each port ignores
  ``gwN_credit`` from then until the first write to ``GW_CREDIT[N]`` after the
  reset (see `Gateway ports`_);
* stops every gateway port until the first software commit after the reset
  (see `Gateway ports`_);
* holds ``cls_ready`` low and every ``gwN_valid`` low, from the third edge
  after ``rst_n`` falls (the synchronizer's depth) until 4 to 5 cycles after
  the release. ``cls_hold`` is high for all beams over the same time and falls
  about 4 cycles after ``cls_ready`` rises. A classifier transfer taken in the
  first two cycles after ``rst_n`` falls is dropped by the reset, like every
  other descriptor held in the design;
* ignores ``acm_valid`` and ``sf_strobe``. After ``rst_n`` rises they are
  still ignored at the first four ``clk`` edges and taken from the sixth. The
  fifth edge takes them or not, as the synchronizer resolves;
* makes every APB access that is started, or still waits on the core, while
  the core is in reset complete with ``pslverr`` high and no effect.

An APB reset alone (``presetn`` low, ``rst_n`` high) returns the APB slave to
idle. It changes no register. An access in progress when ``presetn`` falls
takes effect completely or not at all, and nothing else is written. Traffic
continues unchanged.

After both resets end, the first APB access and the first classifier transfer
may start in the first cycle after the release. ``cls_ready`` rises once the
core can accept.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cls_valid``
     - in
     - 1
     - Classifier descriptor valid.
   * - ``cls_data``
     - in
     - 80
     - Classifier descriptor, see `Descriptor formats`_.
   * - ``cls_ready``
     - out
     - 1
     - Ready, driven from a flop. A transfer happens in a cycle with ``cls_valid`` and ``cls_ready`` both high.
   * - ``cls_hold``
     - out
     - 64
     - One flag for each beam, driven from flops. See `Occupancy cap and hold`_.
   * - ``acm_valid``
     - in
     - 1
     - ACM update valid, one cycle per update.
   * - ``acm_beam``
     - in
     - 6
     - Beam of the update.
   * - ``acm_modcod``
     - in
     - 6
     - New MODCOD index of the beam.
   * - ``sf_strobe``
     - in
     - 1
     - Superframe boundary, one cycle high.
   * - ``gwN_valid`` (N = 0 to 3)
     - out
     - 1
     - Gateway port N carries a descriptor in this cycle. Driven from a flop.
   * - ``gwN_data``
     - out
     - 72
     - Gateway descriptor, see `Descriptor formats`_. Driven from flops.
   * - ``gwN_credit``
     - in
     - 1
     - One cycle high for each buffer entry that gateway N has freed.
   * - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     -
     - APB requester signals (AMBA APB, with wait states).
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     -
     - APB completer signals, driven from flops on ``pclk``.
   * - ``clk``, ``rst_n``
     - in
     - 1
     - See `Clocks and resets`_.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in the functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains. Chain ``c`` (0 to 7) runs through chain ``c`` of partitions 0 to 7 in order; chains 8 to 15 hold the top's own flops.

Descriptor formats
------------------

.. list-table::
   :header-rows: 1

   * - Word
     - Width
     - Fields, MSB first
   * - classifier (``cls_data``)
     - 80
     - beam [79:74], class [73:71], length [70:57], handle [56:17], reserved [16:0]
   * - gateway (``gwN_data``)
     - 72
     - beam [71:66], class [65:63], length [62:49], handle [48:9], sequence [8:0]

The length is in bytes, 0 to 16,383. The reserved bits are ignored and not
stored. The design is built with ``NUM_CLASSES`` class queues per beam (4 to
8, see the plan). A classifier class ``c`` at or above ``NUM_CLASSES`` is
stored in class queue ``NUM_CLASSES-1``, and the gateway word carries that
stored class.

The sequence field is the beam's own departure count modulo 512. It starts
at 0 after a core reset, counts every descriptor that the beam sends on any
gateway, and runs on across remaps.

Classifier port
---------------

The classifier may offer one descriptor every cycle. The design does not
need ``cls_valid`` to stay high until the descriptor is taken, so an offer
that has not been taken may be withdrawn or changed. ``cls_ready`` comes from
a flop that looks at a two-entry skid buffer, so it may fall in the cycle
after a transfer, and the design still takes the descriptor offered in that
cycle if ``cls_valid`` was high while ``cls_ready`` was high. ``cls_ready``
falls only when the skid buffer is full, which happens when the spine FIFO of
the partition that owns the head descriptor has no free entry. One such
partition then stops the whole stream until it drains, as
`Occupancy cap and hold`_ describes.

With descriptors spread over all beams and every partition draining, the
design accepts at least 990 descriptors per 1,000 cycles.

Occupancy cap and hold
----------------------

Each beam may hold up to ``OCC_CAP`` descriptors (default 128). ``cls_hold[b]``
is high while beam ``b`` holds ``OCC_CAP - 32`` or more descriptors, or while
the pool of its partition has 32 or fewer free slots, or during a core reset.
A slot reserved as the empty tail of a queue counts as used.
If ``cls_hold[b]`` is high in cycle ``n``, the classifier must not transfer a
descriptor of beam ``b`` in cycle ``n+2``. A descriptor that arrives for a
beam at or above its cap is still stored, never dropped; the margin of 32
covers every descriptor that can be in flight when the flag rises. A
classifier that keeps to this rule never sees ``cls_ready`` held low by a
beam that has stopped draining.

Gateway ports
-------------

Each gateway port carries at most one descriptor per cycle, and only while it
has credit. Each ``gwN_credit`` pulse adds one to the port's credit counter
(8 bits), each descriptor sent takes one, a write to ``GW_CREDIT[N]`` adds its
value, and the count saturates at 255. A pulse counts 2 cycles after it is
sampled. The design never sends on a port with no credit.

A gateway is not reset with the core, so it goes on freeing the entries that
it received before a core reset, and pulses for each. The counter is 0 after
a core reset, and the port ignores ``gwN_credit`` until the first write to
``GW_CREDIT[N]`` after the reset, whatever value that write carries. A pulse
sampled before the access phase of that write begins is ignored, and one
sampled after its ``pready`` is counted. A pulse sampled in between may
count or not.
Software writes ``GW_CREDIT[N]`` with the number of free entries in the
gateway's buffer once that gateway has drained, so that no pulse comes near
the write and the counter then equals the free entries. This write may come
before or after the first commit.

After a core reset no port carries a descriptor until the first software
commit (``CTRL.COMMIT``) after the reset is active. A commit that changes only
capacities does not count. Descriptors accepted before that commit wait in
their queues. If ``s`` is the edge that samples the strobe of that commit, no
port carries a descriptor before cycle ``s+14``.

A partition decides which beam serves a grant in the cycle in which it
samples the grant, with the active map of that cycle. The descriptor is at
the gateway port exactly 6 cycles after that decision cycle (the limit is 6).
The latency is the same for every partition, so every descriptor that a beam
sends before a remap commit leaves before any that it sends after it. With the
commit active from 4 cycles after the strobe, the first descriptor decided
under the new map is at its port 10 cycles after the edge that samples
``sf_strobe``.

With every partition backlogged and every port holding credit, the four ports
together carry at least 3,960 descriptors per 1,000 cycles. This holds for any
map that gives each gateway two partitions' beams, including maps in which a
gateway's partitions are not neighbours.

Descriptor order
----------------

No descriptor is lost, duplicated or reordered within a beam. Within a class
queue, descriptors leave in arrival order. Across the class queues of one
beam, order follows the start tags (see the plan). Across beams the order is
free, within the rate and credit rules.

ACM feedback and superframe strobe
----------------------------------

An ACM update sets the beam's MODCOD index and recomputes its capacity from
the efficiency table and the beam's symbol rate. The new capacity applies at a
later superframe strobe, without any software action, as `Commit`_ describes.
Two updates for the same beam in consecutive cycles are both taken; the later
one wins. Both inputs are ignored during a core reset, as `Clocks and
resets`_ gives.

Commit
------

Software writes the shadow tables (map, symbol rates, class weights, cap and
burst allowance) and then sets ``CTRL.COMMIT``. The design then recomputes
every beam's capacity from the shadow values and loads the partitions'
shadow registers. At the first superframe strobe at which this load is
complete and every partition has been awake for the wake round trip, the
design issues the commit. The load takes about 160 cycles and always ends
within 256 cycles of the write to ``CTRL``. Every partition copies its shadow registers to its
active registers in the same cycle, 4 cycles after the edge that samples
``sf_strobe`` (the limit is 5). ``CTRL.COMMIT`` reads 1 until that copy and
then 0, and ``COMMIT_COUNT`` increments.

A commit applies exactly the shadow writes that completed before
``CTRL.COMMIT`` was set. While ``CTRL.COMMIT`` is 1, any write to a shadow table,
to the efficiency table or to ``CTRL`` completes with ``pslverr`` high and has
no effect.

An ACM update that arrives while no software commit is pending is computed
with the active symbol rate, and one that arrives while one is pending with
the shadow rate. Its capacity is committed at the first strobe at which it is
loaded, with the software commit if one is issued then, otherwise by a commit
that changes only capacities. ACM updates never delay a software commit. An
ACM capacity that is still being loaded at a strobe waits for the next
strobe. Each beam's active capacity is therefore always its value from
before or after each update.

APB
---

The APB slave takes one access at a time with wait states. ``pready`` rises
once the core has done the access, between 4 and 12 ``pclk`` cycles after the
access phase begins. Reads and writes complete in the order issued. Unused
addresses read 0 and ignore writes, without error. Registers are 32-bit
words, so ``paddr[1:0]`` is not decoded, and no writable field lies above bit
15, so ``pwdata[31:16]`` is ignored. Bits outside a register's fields read
0, and writes to them are ignored. A write to a read-only register has no
effect and no error. The register block lives in the core
clock domain, so every access sees the core state as it was in one core
cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5253_0007
     - [31:16] 0x5253, [3:0] ``NUM_CLASSES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``COMMIT``: write 1 to request a commit; reads 1 while pending. Writing 0 has no effect.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [7:0] partitions seen awake, [8] load of shadow registers in progress, [9] ACM capacity waiting for a strobe
   * - 0x00C
     - ``COMMIT_COUNT``
     - RO
     - 0
     - [15:0] software commits issued, [31:16] capacity-only commits issued
   * - 0x010
     - ``OCC_CAP``
     - RW shadow
     - 128
     - [10:0] descriptors per beam
   * - 0x014
     - ``BURST``
     - RW shadow
     - 4096
     - [15:0] burst allowance in bytes
   * - 0x020 + 4N
     - ``GW_CREDIT[N]``
     - RW
     - 0
     - Write: add [7:0] to port N's credit counter (saturating at 255). Read: the counter. See `Gateway ports`_
       for the first write after a core reset.
   * - 0x040 + 4c
     - ``INV_WEIGHT[c]``
     - RW shadow
     - 256
     - [15:0] inverse weight of class c (c = 0 to 7)
   * - 0x100 + 4b
     - ``MAP[b]``
     - RW shadow
     - b / 16
     - [1:0] gateway of beam b
   * - 0x200 + 4b
     - ``MAP_ACTIVE[b]``
     - RO
     - b / 16
     - [1:0] gateway of beam b as committed
   * - 0x300 + 4b
     - ``RATE[b]``
     - RW shadow
     - 0
     - [15:0] symbol rate of beam b as a fraction of 450 Msym/s (0.16 fixed point)
   * - 0x400 + 4b
     - ``RATE_ACTIVE[b]``
     - RO
     - 0
     - [15:0] symbol rate as committed
   * - 0x500 + 4m
     - ``EFFICIENCY[m]``
     - RW
     - 0
     - [15:0] bytes per symbol of MODCOD m, 8.8 fixed point
   * - 0x600 + 4b
     - ``MODCOD[b]``
     - RO
     - 0
     - [5:0] MODCOD index of beam b, set by ACM updates

A beam's capacity is ``K_b = EFFICIENCY[MODCOD[b]] x RATE[b]`` in bytes per
symbol tick, truncated to 8.12 fixed point (20 bits).

Partition ports
---------------

Every partition port has a flop at the pin, and the top drives and samples
each one from a flop of its own. All transfers are single-cycle pulses on
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, ungated. The partition gates it at its root.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan.
   * - ``wake``
     - in
     - 1
     - The top has, or may soon have, something for this partition.
   * - ``awake``
     - out
     - 1
     - The partition's clock gate is open.
   * - ``enq_valid``, ``enq_beam``, ``enq_class``, ``enq_data``
     - in
     - 1, 3, 3, 54
     - Enqueue: local beam, class as received, and length [53:40] with handle [39:0].
   * - ``enq_credit``
     - out
     - 1
     - One cycle high each time an entry leaves the partition's input FIFO (4 entries).
   * - ``hold_beam``
     - out
     - 8
     - Hold flag for each local beam.
   * - ``grant_valid``, ``grant_gw``
     - in
     - 1, 2
     - A grant for one descriptor to gateway ``grant_gw``.
   * - ``ready_gw``
     - out
     - 4
     - For each gateway, the partition holds a backlogged, eligible beam mapped to it.
   * - ``deq_valid``, ``deq_gw``, ``deq_beam``, ``deq_class``, ``deq_data``, ``deq_seq``
     - out
     - 1, 2, 3, 3, 54, 9
     - The answer to a grant, 4 cycles after the grant is sampled. ``deq_valid`` low in that cycle is an empty answer.
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 6, 20
     - A write to a shadow register.
   * - ``cfg_commit``
     - in
     - 1
     - Copy every shadow register to its active register.

Rules the top keeps:

* It sends an enqueue only with a credit. It holds 4 credits for each partition
  after reset.
* It sends a grant to a partition at most once every two cycles, on either
  cycle parity, and only for a gateway whose ``ready_gw`` bit it saw high.
* After a core reset it sends no grant until the first software commit has
  reached the partitions.
* It sends ``enq_valid``, ``cfg_valid`` or ``cfg_commit`` only while it sees
  ``awake`` high and has held ``wake`` high for at least 8 cycles, counting
  the cycle in which it decides to send.
* It sends ``cfg_commit`` to all eight partitions in the same cycle, never in
  the same cycle as a ``cfg_valid``.

Rules the partition keeps:

* It answers every grant exactly 4 cycles after sampling it, with a
  descriptor of a beam that its active map gives to ``grant_gw`` in the cycle
  in which it samples the grant (the decision cycle), or with an empty answer.
* A shadow register written in cycle ``n`` holds the new value from cycle
  ``n+1``. A commit sampled in cycle ``n`` makes the active registers hold the
  shadow values from cycle ``n+1``.
* It closes its clock gate only after more than 16 consecutive cycles in
  each of which every queue was empty, no decision or service was in the tag
  pipeline (a grant that finds no beam does not count), ``ready_gw``
  and every pulse output were low, every beam's shaper was settled (at its
  floor, or with capacity 0) and it sampled ``wake`` low. It opens the gate within 2 cycles of sampling ``wake``
  high, and never closes it while it samples ``wake`` high. ``awake`` is high
  exactly while the gate is open, delayed by one flop.
* During its reset the gate is open, ``enq_credit``, ``ready_gw``,
  ``deq_valid`` are low and ``hold_beam`` is all ones.

Partition configuration addresses:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Shadow register
     - Bits
   * - 0 to 7
     - capacity of local beam ``cfg_addr``, bytes per tick, 8.12 fixed point
     - 20
   * - 8 to 15
     - gateway of local beam ``cfg_addr - 8``
     - 2
   * - 16 to 23
     - inverse weight of class ``cfg_addr - 16``
     - 16
   * - 24
     - occupancy cap
     - 11
   * - 25
     - burst allowance in bytes
     - 16

Other addresses are ignored. After a reset every shadow and active register
of a partition holds 0, except the cap (128), the burst allowance (4096) and
the inverse weights (256). A partition does not know its own index, so until
the first commit its active map gives gateway 0 to all its beams. The top
sends it no grant before then, so that map never decides a gateway.
