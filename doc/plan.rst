Rideau-SCHED plan
=================

Rideau-SCHED is the forward packet scheduler of a gateway baseband hub. It
takes packet descriptors from a classifier, queues them for 64 spot beams in
eight weighted class queues each, and sends them to four feeder-link
gateways. Each beam is shaped to the capacity that its gateway can carry. When
a gateway fades, software moves its beams to the other gateways with a remap
that takes effect in every partition at one superframe boundary, while the
queues keep running.

The design is built for ASAP7 at 900 MHz (1.111 ns), twice the 450 Msym/s
carrier rate, so one symbol tick is two clock cycles. It is one partition,
``sched_part``, hardened once and placed eight times, and a top level,
``rideau_sched``. The ports and registers are given in the Rideau-SCHED
interface note.

Scheduling algorithm
--------------------

Each beam ``b`` has its own virtual time ``v_b`` (32 bits), which is the start
tag of the last descriptor that the beam sent. Each class queue ``q = (b, c)``
has one tag register ``T_q`` (32 bits). While the queue is backlogged,
``T_q`` is the start tag of its head descriptor. While it is idle, ``T_q`` is
the finish tag of the last descriptor that it sent, never behind ``v_b``.

Tags are compared modulo 2^32. Tag ``x`` is ahead of tag ``y`` when
``(x - y) mod 2^32`` lies in ``[1, 2^31)``. The specification bounds each
service ``L x W_c`` below 2^30 (length below 2^14, inverse weight below 2^16),
so every tag compared stays within 2^31 of ``v_b``.

The rules:

* **Service.** When queue ``q`` sends a descriptor of length ``L``, its
  finish tag is ``F = T_q + L x W_c``, with ``W_c`` the active inverse weight
  of class ``c``. Then ``v_b`` becomes ``T_q`` (the start tag just served).
  Once ``F`` is known, the service looks at the queue's live count. If the
  queue still holds a descriptor, ``T_q`` becomes ``F``, the new head's start
  tag. Otherwise ``T_q`` becomes ``F`` as the last finish tag and the queue is
  idle.
* **Activation.** When an enqueue makes an idle queue backlogged and no
  service of that queue is still waiting for its ``F``, ``T_q`` becomes
  ``max(v_b, T_q)``, compared modulo 2^32 as below. An
  enqueue into a queue whose last service is still in the tag pipeline
  computes no start tag: the service decides, as above.
* **Sweep.** Every cycle, one class per beam, in rotation, is examined. If it
  is idle and ``v_b`` is ahead of ``T_q``, ``T_q`` becomes ``v_b``. An idle
  tag therefore never falls more than 2^31 behind ``v_b``.
* **Selection.** A beam's candidate is its backlogged class with the smallest
  ``(T_q - v_b) mod 2^32``. Equal tags go to the lower class index.
* **Lock.** A beam is not selected again until the tag of its last served
  class and the beam's candidate reflect that service. The order within the
  beam is therefore exactly that of the rules above.

Shaping. Each beam has a credit difference ``D_b`` (signed, bytes with 12
fraction bits) that stands for ``B_b - V_b``, the bytes that the beam has
issued less its virtual clock. Every tick, ``D_b`` decreases by the beam's
active capacity ``K_b`` and is then raised to at least ``-A``, with ``A`` the
active burst allowance. This happens whether the beam is idle, backlogged or
held by its gateway, so no credit banks up. A service adds its length to
``D_b``. The beam is eligible while ``D_b <= 0``. In any window of ``W`` ticks
a beam therefore sends at most ``K_b x W + A + 16,383`` bytes. The first
tick is in cycle ``m+2``, where ``m`` is the edge at which the partition first
samples ``rst_n`` high (section Partition reset), and a tick follows every
second cycle after it.

Grant decision. A grant for gateway ``g`` sampled in cycle ``n`` is decided
in cycle ``n``: among the partition's beams that the active map gives to
``g``, that are eligible, not locked and have a servable class, the next one
after the last beam served, in rotating order, is chosen with its candidate
class. The decision is registered and is visible in cycle ``n+1``.

Scheduler pipeline
------------------

The scheduler side of each partition keeps every class tag ``T_q`` and every
virtual time ``v_b`` in flops, decides one grant at a time, and computes the
finish tag of each service while the queue engine reads the descriptor. A
beam that has been served is locked until its candidate has been rebuilt from
the new tag, so the order within a beam is exactly that of the scheduling
rules above. Cycles below count from ``g``, the cycle in which the grant port
flop holds the grant.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Scheduler
     - Queue engine
   * - ``g``
     - Decision from the registered candidates, locks, eligibility flags and
       active map
     -
   * - ``g+1``
     - Decision register visible: ``v_b`` takes the start tag, the beam is
       locked
     - Queue-state read
   * - ``g+2``
     - Tag pipeline carries beam, class and start tag
     - Bank read
   * - ``g+3``
     - Departure sequence number read; class weight selected
     - Bank data, descriptor and served length out; queue-state write
   * - ``g+4``
     - Dequeue port flops visible; length and weight registered; three
       partial products formed
     -
   * - ``g+5``
     - ``F = T + P0 + 2^5 P1 + 2^10 P2`` formed and written into ``T_q``
     -
   * - ``g+6``
     - Selection stage 1 (pairs of classes) sees ``T_q = F``
     -
   * - ``g+7``
     - Selection stage 2 (groups of four)
     -
   * - ``g+8``
     - Selection stage 3 (candidate)
     -
   * - ``g+9``
     - Candidate reflects the service; the beam may be decided again
     -

The length ``L`` (14 bits) is cut into pieces of 5, 5 and 4 bits, and each
piece is multiplied by the inverse weight ``W_c`` (16 bits) in ``g+4``. The
sum with the start tag is taken modulo 2^32 in ``g+5``. The length reaches
the shaper in ``g+4``, or in ``g+5`` if ``g+4`` is a tick cycle, and the
eligibility flag follows one cycle later, before the lock ends.

Lock and rate
~~~~~~~~~~~~~

A beam decided in cycle ``g`` is locked in cycles ``g+1`` to ``g+8`` and can
be decided again from ``g+9``, so one beam is served at most once every 9
cycles. With grants at most every two cycles, one dequeue every two cycles
needs at least five backlogged, eligible beams on the granted gateway. The
unit testbench, with every beam mapped to one gateway, a grant offered every
two cycles and the top's grant round trip of six cycles, measures:

.. list-table::
   :header-rows: 1

   * - Backlogged beams
     - Departures per cycle
   * - 3
     - 0.30
   * - 4
     - 0.40
   * - 5
     - 0.50

``ready_gw[g]`` is registered. It is set when some beam mapped to gateway
``g`` is eligible, has a servable candidate, and is unlocked or has at most
six cycles of its lock left. A grant takes six cycles from the input of that
flop to the decision, so such a beam is unlocked when the grant is decided.
Grants that the top issued before it saw a decision can still find every
beam of the gateway locked, and are answered empty. With a single backlogged
beam on a gateway about three grants in four come back empty.

Selection and sweep
~~~~~~~~~~~~~~~~~~~

A class is a candidate of its beam while the queue engine reports it
servable, it was servable in the cycle before, and its activation is done.
Candidates are compared in three stages (pairs, groups of four, final), one
tag comparison per stage. Each stage reads the tags of the winners again
from the tag flops. Only a locked beam can see them change between stages.
Tag ``a`` wins over tag ``b`` when ``(a - b) mod 2^32`` has bit 31 set, and
equal tags go to the lower class. This is the order of ``(T_q - v_b) mod
2^32``, since every candidate lies within ``[v_b, v_b + 2^30)``.

Every cycle each beam examines one class and raises its tag to ``v_b`` when
the tag is behind. A tag is behind when ``(T_q - v_b) mod 2^32`` is 2^30 or
more. No tag is 2^30 or more ahead of ``v_b``, so this reads lags of up to
3 x 2^30 correctly. Between two examinations of a class a beam is served at
most twice, so an idle tag never lags by more than 2 x 2^30. The examined
class rotates over the classes, except that a newly activated class takes
the slot first.

Activation is taken from the rising edge of the engine's servable bit. A rise
in cycles ``g+1`` to ``g+5`` of the queue that was served in ``g`` is
ignored, because the finish tag written at the end of ``g+5`` is then the
new head's start tag. Any other rise marks the class as activated. It is
examined in the next cycle, joins the candidates one cycle later, and
reaches the candidate three cycles after that. The beam takes no decision
from the rise until then, so ``v_b`` cannot move past the raised tag on the
strength of an older candidate.

A backlogged queue that the engine reports as not servable is skipped. Its
tag is kept, and it is activated again when it turns servable.

Shaping
~~~~~~~

Each beam's credit difference ``D_b`` is held in 29 bits, bytes with 12
fraction bits, between ``-A`` and ``+16,383`` bytes. The tick falls in every
second cycle from cycle ``m+2`` (section Partition reset), on the ungated
clock. In a tick cycle ``D_b`` becomes ``max(D_b - K_b, -A)``. A service
length is added in the first cycle that is not a tick cycle. A beam is
eligible while ``D_b <= 0``, read from a flag one cycle behind ``D_b``. A beam
is settled when a tick would leave ``D_b`` unchanged, that is at its floor or
with a capacity of 0. The active burst allowance is held negated, as the
floor.

In the unit testbench a beam kept backlogged at 1 to 50 bytes per tick, with
``A`` = 3,000 bytes and lengths up to 1,500 bytes, never exceeded ``K_b x W``
by more than 4,425 bytes in any window, against the bound of ``A + 16,383``.
This held across a stall of 20,000 cycles without grants and across a remap.

Configuration
~~~~~~~~~~~~~

Shadow and active registers follow the partition configuration addresses of
the interface note. A write sampled in cycle ``n`` holds from ``n+1``, and a
commit sampled in ``n`` copies every shadow register to its active register
so that all hold the new values from ``n+1``. A commit and a write in the
same cycle are not allowed; the commit would copy the older shadow value.
The partition does not know its index, so its gateway registers reset to 0.
The top loads the map of every partition at the first software commit after
a core reset and grants nothing before it (section Egress), so the reset map
never decides a gateway.

Clock gating and wake control
-----------------------------

The partition gates its clock at the root with one integrated clock gate. The
wake controller, the ``wake``, ``awake`` and ``rst_n`` port flops and the
tick run on the ungated clock. Every other flop, including the port flops of
the enqueue, grant and configuration ports, runs on the gated clock.
``scan_en`` opens the gate in scan shift.

.. list-table::
   :header-rows: 1

   * - State
     - Gate
     - Leaves when
   * - Open
     - open
     - wake sampled low and the partition quiet in 17 consecutive cycles
   * - Closed
     - closed
     - wake sampled high, or reset

The partition is quiet when the queue engine is idle, no decision or service
is in the tag pipeline, every beam is settled and ``ready_gw`` is 0. A quiet
signal from the gated clock domain cannot change while the gate is closed.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - ``wake`` sampled high at edge ``n``
     - gate enable set at ``n+1``, first gated edge at ``n+2``, ``awake``
       high from edge ``n+2``
   * - 17th quiet cycle with ``wake`` low, ``n``
     - gate enable cleared at ``n+1``, no gated edge from ``n+2``, ``awake``
       low from edge ``n+2``
   * - ``rst_n`` sampled low at edge ``n``
     - gate enable set at ``n+1`` and held while the reset lasts

``wake`` is never sampled high in the quiet run that closes the gate, so the
gate never closes while it sees ``wake``. A grant must reach the partition
within 16 cycles of the ``ready_gw`` value that it answers. Sleep freezes no
rate debt, since every beam is settled before the gate closes.

Partition reset
---------------

The partition has one reset, ``rst_n``, which the top releases
synchronously. It is sampled by a port flop on the ungated clock, which opens
the clock gate, and a second flop drives the reset of every other flop. The
APB reset does not reach the partition.

The reset must last at least 2 cycles at the port. If ``rst_n`` is first
sampled low at edge ``n``, the gate is open from edge ``n+2``, and the gated
flops take the reset at edges ``n+2`` and ``n+3``. If ``rst_n`` is sampled
high again at edge ``m``, the first transfer that the partition accepts is
one sampled at edge ``m+2``. A transfer sampled earlier is dropped.

.. list-table::
   :header-rows: 1

   * - State
     - After a reset
   * - Tags ``T_q``, virtual times ``v_b``
     - 0
   * - Locks, activations, selection stages, candidates
     - cleared, no candidate
   * - Credit difference ``D_b``
     - -4,096 bytes, eligible and settled
   * - Departure sequence counters
     - 0
   * - Decision register and tag pipeline
     - empty; grants and answers in flight are dropped
   * - Shadow and active registers
     - capacity 0, gateway 0, inverse weight 256, cap 128, burst 4,096
   * - Rotation pointers, last beam served, tick phase
     - class 0, beam 7 (beam 0 first), first tick in cycle ``m+2``
   * - Clock gate
     - open
   * - ``enq_credit``, ``ready_gw``, ``deq_valid`` / ``hold_beam`` / ``awake``
     - 0 / all ones / 1

Queue engine
------------

The queue engine keeps the partition's 64 class queues (queue ``q`` is
``{beam, class}``) as linked lists of descriptors in four banks of 256
words, 1,024 slots in all. A slot is named by a 10-bit pointer whose two top
bits select the bank. A bank word holds the next pointer [63:54], the length
[53:40] and the handle [39:0]. The queue-state regfile holds, for each queue,
the head [9:0], the tail [19:10] and the count [30:20]. The engine takes one
enqueue and one dequeue every two cycles, with the dequeues on either cycle
parity.

A backlogged queue's tail points at a reserved, empty slot. An enqueue writes
its descriptor into that slot, with a newly taken slot as its next pointer,
and the new slot becomes the reserved tail. The normal enqueue is therefore
one bank write and needs no read of the bank.

Units
~~~~~

* ``enqueue_fifo``: the 4-entry input FIFO. An entry leaves when its enqueue
  passes the data stage, and ``enq_credit`` pulses in the next cycle.
* ``queue_state_store``: the regfile behind ``regfile_64x64``, the
  ``backlogged`` and ``unlinked`` flags of each queue in flops, and the
  forwarding.
* ``descriptor_banks``: the four ``sram_256x64`` banks and the arbitration of
  their single ports.
* ``free_pool``: the reset counter, the free-pointer cache and four free lists
  linked through the banks.
* ``late_link``: the read-modify-write that links an unlinked tail.
* ``occupancy``: the descriptor count of each beam and the hold flags.

Pipelines
~~~~~~~~~

Both operations read the regfile in their read stage, build the queue's state
in the data stage and write it back in the write stage, two cycles after the
read. The write port of a cycle therefore always belongs to the operation that
read two cycles earlier, and only the read port is shared. The dequeue has
fixed priority on it, and an enqueue is issued only in a cycle without a
decision.

Dequeue of queue ``q``, with its decision visible in cycle ``d``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Regfile
     - Banks
     - Other
   * - ``d``
     - read ``q``, address from the decision register
     -
     - ``queue_servable[q]`` falls at the end of the cycle
   * - ``d+1``
     - word out; the view of ``q`` is built with forwarding
     - read the head
     - match against a pending link
   * - ``d+2``
     - write head := next pointer, count := count - 1
     - descriptor and next pointer out
     - ``out_*`` and ``svc_*``; the head slot, and on a drain the reserved
       slot, go to the free-pointer cache; ``backlogged`` and
       ``queue_servable`` updated at the end of the cycle

Enqueue issued in cycle ``e``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Regfile
     - Banks
     - Other
   * - ``e``
     - read ``q``, a cycle without a decision
     -
     - FIFO entry chosen
   * - ``e+1``
     - word out; the view of ``q`` is built with forwarding
     - write the descriptor
     - slots taken from the cache, FIFO entry leaves, a late link may start
   * - ``e+2``
     - write tail and count, and the head if the queue was empty
     -
     - ``backlogged`` and ``unlinked`` updated at the end of the cycle

The bank access of the data stage is the main access of its cycle. A
dequeue's bank read is in the cycle after its decision, and an enqueue's bank
write is in the cycle after a cycle without a decision, so the two never fall
in one cycle.

The enqueue has three cases, chosen in the data stage from the view of the
queue:

.. list-table::
   :header-rows: 1

   * - View
     - Bank write
     - Slots taken
     - New state
   * - count 0
     - descriptor into slot ``D``, next ``N``
     - ``D`` and ``N``
     - head ``D``, tail ``N``, count 1
   * - count > 0, tail reserved
     - descriptor into the reserved tail, next ``N``
     - ``N``
     - tail ``N``, count + 1
   * - count > 0, tail unlinked
     - descriptor into slot ``D``, next ``N``
     - ``D`` and ``N``
     - tail ``N``, count + 1, late link from the old tail to ``D``

Forwarding
~~~~~~~~~~

No write may be built from a read older than another write to the same entry
that lands before it. Since every operation writes two cycles after its read,
the writes land in the order of the reads, and the data stage of a read in
cycle ``r`` (cycle ``r+1``) misses exactly two writes: the one presented in
cycle ``r``, which lands at the edge that the read samples and so reads as
unknown, and the one presented in cycle ``r+1``. The data stage takes the
queue's state, by priority, from:

#. the write presented in the same cycle, if it is to the same queue;
#. the write presented in the previous cycle, kept one cycle in the last-write
   register, if it is to the same queue;
#. the regfile word, with the count taken as 0 while the queue's
   ``backlogged`` flag is clear, and the ``unlinked`` flag.

A forwarded write carries the whole state (head, tail, count and
``unlinked``), built by an operation that had itself seen every earlier write,
so the view is complete whichever source wins. The regfile write is masked by
field: the dequeue writes head and count, the enqueue writes tail and count,
and an enqueue into an empty queue also writes the head. The count, which both
sides change, is always written from a forwarded view.

A dequeue's new head comes from the bank data in its write stage. Two
dequeues are at least two cycles apart, so a dequeue never takes its head from
the write presented in its own data stage by another dequeue. The bank address
of a dequeue is therefore built from the regfile word, the last-write register
and an enqueue's registered head only, and the bank data never reaches a bank
address in the same cycle.

Servable queues
~~~~~~~~~~~~~~~

``queue_servable`` is registered. Queue ``q`` is servable while:

* it is backlogged;
* no decision for ``q`` was visible in either of the two previous cycles, so
  the next decision sees the count written back;
* no late link of ``q`` is pending;
* the free-pointer cache holds fewer than 10 slots.

Free slots
~~~~~~~~~~

After reset the slots are handed out by a counter, two per cycle, with the
counter's two low bits as the bank, so the banks need no initialization pass
and consecutive slots sit in different banks. Slots then cycle through the
free-pointer cache (16 entries) and four free lists linked through the banks.

* The enqueue takes one or two slots from the head of the cache.
* A dequeue gives its head slot back to the cache, and a drained queue gives
  back its reserved tail in the same cycle (review item DR-11).
* While the cache and the refill in flight hold fewer than 6 slots, the cache
  is filled from the counter, or, once the counter is spent, from the free
  lists.
* While the cache holds 8 or more, its two newest entries are spilled to a
  list as one node.

A free-list node is a free slot whose bank word holds the next node [63:54]
and a second free slot [9:0]. A refill reads the head node of a list and, in
the next cycle, takes the node and its second slot into the cache and the next
node as the list's head. A list is busy for two cycles per read, so the lists
are read in rotation and a read can start on one list while another waits for
its next pointer. One read per cycle gives up to two slots per cycle. The
largest demand is an enqueue every two cycles into empty queues, two slots
each, so one slot per cycle. With the gateways stalled the main bank access
takes every other cycle, which leaves a refill read in every cycle in which
the list head's bank is free. Spills are written to the lists in rotation too.

.. list-table::
   :header-rows: 1

   * - Level
     - Value
     - Rule
   * - fill
     - 6
     - fill while the cache plus the refill in flight hold fewer slots
   * - spill
     - 8
     - spill while the cache holds at least this many
   * - throttle
     - 10
     - no queue is servable while the cache holds at least this many
   * - second enqueue
     - 4
     - an enqueue may be issued right behind another one
   * - single enqueue
     - 2
     - or the cache holds every free slot of the partition

A spill takes the two newest entries and an enqueue the two oldest, so at
8 entries the two never meet. When the throttle level is first reached the
cache holds at most 11 slots, and at most two decisions are still to free
their slots (four slots), so 16 entries never overflow.

Bank ports
~~~~~~~~~~

Each bank takes one access per cycle, by priority: the main access of the
data stage, the late link, the refill, the spill. A lower source that finds
its bank taken waits for a later cycle.

Empty pool and late link
~~~~~~~~~~~~~~~~~~~~~~~~

All 1,024 codes of a pointer name real slots, so no code can mean "no next
pointer". An ``unlinked`` flag for each queue, kept in flops and forwarded
with the queue's state, marks a tail that holds a descriptor whose next
pointer is not yet written.

* An enqueue into a queue with a reserved tail and an empty cache writes its
  descriptor into the reserved slot with no next pointer, and the tail becomes
  unlinked. All 1,024 slots can therefore hold descriptors.
* An enqueue into an empty queue with one slot in the cache uses it for the
  descriptor and leaves it unlinked.
* An enqueue into an unlinked tail takes a slot ``D`` for its descriptor and
  starts the late link: read the old tail's word in a cycle when its bank is
  free, then write it back with ``D`` as its next pointer.
* An enqueue that needs a slot and finds the cache empty, or needs a late link
  while one is pending, passes the data stage without any write and is issued
  again from the FIFO.

While a link is pending:

* its queue is not servable;
* no enqueue is issued, so an in-flight enqueue drains within two cycles, and
  the decisions, at most one every two cycles, leave the link's bank free at
  least every other cycle. The link has priority over refill and spill, so its
  read and write each get a bank cycle within two cycles, and a link holds its
  queue for at most 6 cycles;
* a dequeue decided just before the link was seen (its decision visible one
  or two cycles after the linking enqueue's read) can reach the old tail as
  its head. Its data stage compares the head with the link's slot; on a match
  it takes the link target as the new head and cancels the link. The link
  therefore never writes a slot that has been dequeued, freed and reused.

A dequeue of an unlinked tail with count 1 drains the queue and does not use
the next pointer. A drain of an unlinked queue returns only the head slot.

Enqueue issue
~~~~~~~~~~~~~

An enqueue is issued in a cycle without a decision, with an entry in the FIFO
and no late link pending, and:

* right behind another enqueue (whose data stage is this cycle), only if the
  cache holds at least 4 slots, so that neither can be sent back;
* otherwise if the cache holds at least 2 slots, or holds every free slot of
  the partition (the pool is nearly empty and nothing more will come from the
  lists).

An enqueue issued right behind another one can never follow one that is sent
back, since the first is sent back only with an empty cache or a pending link.

Reset
~~~~~

A reset clears the FIFO, the pipeline valid bits, the ``backlogged``,
``unlinked`` and ``queue_servable`` flags, the link, the pool (the counter
restarts at 0 and the lists and the cache are empty) and the occupancy counts,
and raises every hold flag. The banks and the regfile keep stale words, which
are never read: an entry counts only while its queue is backlogged, and a slot
is read only after it has been written since the reset.

Occupancy and hold
~~~~~~~~~~~~~~~~~~

The engine counts the descriptors of each beam from their arrival at the input
FIFO to their dequeue. ``hold_beam[b]`` is registered, and is high while the
beam holds ``occ_cap - 32`` or more descriptors, while the partition has 32 or
fewer free slots, and during reset. A stalled beam thus stops at its cap, and
a faded gateway cannot fill the pool through beams below their caps.

Timing
~~~~~~

Both macros have a clock-to-output of 218 ps and a setup of 50 ps. The pointer
loop is cut into three stages, each from a macro output or a flop to a macro
input or a flop:

* regfile word, forwarding, head select, bank address and enable;
* bank word, bank select, next pointer into the regfile write data and the
  forwarding of the next data stage;
* regfile word, enqueue case, bank grants to the link, refill and spill
  requests.

The regfile write port (address, mask, tail, count and enable) is driven from
flops, except the head written by a dequeue, which comes from the bank data.
The regfile read address comes from the decision register or a FIFO entry
through two multiplexer levels. The link, refill and spill addresses and data
come from flops through each bank's source multiplexer. The main bank access
(address, enable and write data) depends on the regfile word of the same
cycle, and so do the grants of the other sources.

Top level
---------

The top level, ``rideau_sched``, carries descriptors from the classifier to
eight partitions and their answers to four gateway ports. It also holds the
tables and the commit logic that load the partitions' configuration. Every
path closes at 1.111 ns at the slow corner, so we give every stretch of the
spine a register of its own and keep at most one long wire or one
arithmetic step in a cycle.

Cycle ``n`` is the period after rising edge ``n``. A register is visible in
cycle ``n`` when it is loaded at edge ``n``. Every partition port is driven
and sampled by a top flop placed beside that partition's pair. The last top
stage of every pipeline is therefore next to its pair, and the port budgets
are the same for all eight copies.

Where the registers sit
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Place
     - Registers
   * - North end cap
     - classifier skid buffer and ``cls_ready``, spine FIFO credit counters,
       dispatch register, ``cls_hold`` output flops, ACM input flops
   * - Mid-spine
     - ingress relay (entries down, spine credits and hold flags up), ACM
       stage, APB block, register block, tables, configuration pipeline,
       multiplier, commit control, ``sf_strobe`` input flop, reset
       synchronizers and the reset root
   * - Beside each pair
     - one spine FIFO, enqueue sender and wake control per partition, and the
       flops that drive and sample every partition port
   * - South end cap
     - ``ready_gw`` input flops, allocator and grant register, four gateway
       ports with their credit counters and output flops

The longest wires are the egress ones, about 550 um between the south cap
and pair 0. Each of them is a wire-only cycle, or a wire followed by the
8:1 AND-OR select of a gateway port. Ingress and configuration paths cross
at most about 320 um in a cycle because the relay and the configuration
root sit at mid-height.

Ingress
~~~~~~~

A two-entry skid buffer takes the classifier word. ``cls_ready`` is a flop
that is high while the buffer will hold fewer than two entries after this
cycle. It therefore falls only when the buffer is full. The head of the
buffer leaves only with a credit for its partition (beam bits 5 to 3). Each
partition has 6 credits, one for each entry of its spine FIFO.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``T``
     - classifier transfer (``cls_valid`` and ``cls_ready`` high)
   * - ``D >= T+1``
     - the head leaves with a spine credit, dispatch register visible ``D+1``
   * - ``D+2``
     - relay register at mid-spine
   * - ``D+3``
     - entry visible in the spine FIFO beside the pair
   * - ``X >= D+3``
     - the sender takes the FIFO head, enqueue drive flops visible ``X+1``,
       partition port flop visible ``X+2``
   * - ``X+3``
     - spine credit back in the north counter (beside the pair ``X+1``,
       relay ``X+2``)

A credit taken in cycle ``D`` is therefore usable again from cycle ``D+6``
at the earliest, so the spine credit round trip is 6 cycles. We make each
spine FIFO exactly that deep:

* With 6 credits the north end cap can send one entry per cycle to a
  partition whose sender takes every entry at once, because the first credit
  is back in the cycle after the sixth is spent.
* A FIFO never holds more entries than its partition has credits out, so 6
  entries cannot overflow.
* More entries would help only while the sender waits for an enqueue credit
  or for ``wake``. The partition then takes at most one entry every two
  cycles, and that rate, not the spine, limits the beam. Deeper FIFOs would
  only hold more descriptors behind a stalled partition.

The shortest path from a classifier transfer to the partition port is 6
cycles, once ``wake`` has been held. The workload run still accepts 1,000
descriptors per 1,000 cycles with mixed beams, against the 990 required.

The sender sends the FIFO head when it holds one of its 4 enqueue credits and
the wake rule allows it. A credit returns one cycle after the partition's
``enq_credit`` flop, through a top flop.

``cls_hold`` is the partition's ``hold_beam`` behind three registers (beside
the pair, the relay, the output flop). When a partition raises a flag, at
most 12 descriptors of that beam can already be in the top and in the
partition's input FIFO (2 in the skid buffer, 6 covered by spine credits and
4 by enqueue credits). The classifier can send at most 5 more, in the three
cycles before it sees the flag and the two it is allowed after. These 17
stay below the margin of 32.

Egress
~~~~~~

The allocator grants each gateway port that has credit to one partition
that reported ``ready_gw`` for it. A partition granted in the previous cycle
is masked, so it gets at most one grant every two cycles on either parity.
Each partition first asks for one of its ready ports, in rotating order
over the ports with credit. Each port then picks one asking partition in
rotating order. No partition can get two grants in a cycle, and the four
port choices run side by side.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``r``
     - partition ``ready_gw`` flop, beside the pair ``r+1``, south cap ``r+2``
   * - ``a``
     - grant register visible in the south cap, credit taken
   * - ``a+1``
     - grant drive flop beside the pair
   * - ``a+2``
     - partition grant port flop (``g``)
   * - ``a+3``
     - partition decision visible (``g+1``)
   * - ``a+6``
     - partition ``deq`` port flops
   * - ``a+7``
     - answer register beside the pair
   * - ``a+8``
     - gateway port flops (``g+6``)

A decision therefore reaches its port exactly 5 cycles later, for every
partition. Each port keeps the granted partition in a 7-stage delay line and
selects that partition's answer register in cycle ``a+7``. An answer with
``deq_valid`` low leaves the slot empty.

Each gateway port has an 8-bit credit counter, 0 after a core reset. A grant
takes one credit at edge ``a``. A ``gwN_credit`` pulse sampled at edge ``n``
shows in the counter from cycle ``n+2``. An empty slot at the port in cycle
``a+8`` gives its credit back from cycle ``a+10``. A write to
``GW_CREDIT[N]`` adds its value from the fourth cycle after the core takes
the access. Every sum saturates at 255. The allocator grants only while the
counter is above 0, so a port never sends without credit.

A gateway is not reset with the core and goes on freeing the entries that it
held, so after a core reset the port ignores ``gwN_credit`` until software's
first ``GW_CREDIT[N]`` write. Otherwise each entry freed between the release
and that write would count twice, once as a pulse and once in the value that
software loads. If the write's add strobe reaches the port in cycle ``w``,
pulses sampled from edge ``w+2`` on are counted.

After a core reset the allocator also grants nothing until the first software
commit is active. The commit logic raises a flag in cycle ``s+4``, when the
top's and the partitions' active registers take the new values (``s`` is the
edge that samples the strobe), and the allocator registers it. The first
grant register is then visible in cycle ``s+6``, and the first descriptor
reaches its port in cycle ``s+14``. A commit that changes only capacities
leaves the flag low, because it copies the partitions' reset map again.

With a stand-in partition that always answers, the four ports carried 400
descriptors in 100 cycles under the contiguous map and under the map of
gateway 0 to partitions 0 and 2, 1 to 1 and 3, 2 to 4 and 6, 3 to 5 and 7.

Configuration pipeline
~~~~~~~~~~~~~~~~~~~~~~

One in-order pipeline at mid-spine carries every write to the partitions'
shadow registers, the commit token behind them, and the register reads of
the large tables. An item issued in cycle ``i`` moves through these stages:

.. list-table::
   :header-rows: 1

   * - Visible
     - Stage
   * - ``i``
     - issue: the item and its beam, also one-hot
   * - ``i+1``
     - lookup: ``MODCOD``, ``RATE`` or ``RATE_ACTIVE``, ``MAP`` or ``MAP_ACTIVE``
   * - ``i+2``
     - operand: ``EFFICIENCY`` of the MODCOD, or the value of a register read
   * - ``i+3`` to ``i+5``
     - multiplier: four nibble products, two byte products, sum and truncation
       to 8.12
   * - ``i+6``
     - root register (partition mask, address, data, commit)
   * - ``i+7``
     - drive flops beside every pair
   * - ``i+8``
     - partition ``cfg`` port flops, shadow register updated from ``i+9``

Issue priority is a register read, then a load item, then an ACM item. A
commit token takes the root slot in the cycle it is issued, and every stage
holds for that cycle, so no write shares a cycle with ``cfg_commit``.

A software load sends 138 items: 64 capacities, 64 gateway bits, 8 inverse
weights, the occupancy cap and the burst allowance. Weights, cap and burst go
to all eight partitions at once. A capacity is
``EFFICIENCY[MODCOD[b]] x RATE[b]`` with the shadow rate.

Commit and ACM
~~~~~~~~~~~~~~

The commit control has four states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - IDLE
     - no software commit pending, ``CTRL.COMMIT`` reads 0
     - ``CTRL.COMMIT`` is written with 1
   * - WAKING
     - waiting for every partition to be ready
     - all eight are ready (the load starts)
   * - LOADING
     - the 138 load items are issued
     - the last one enters the root register
   * - LOADED
     - waiting for a strobe
     - 4 cycles after the software commit was issued

Partition readiness is the wake rule below, seen at the root. At a strobe
sampled in cycle ``s``:

* a software commit is issued when the state is LOADED and every partition
  is ready;
* otherwise a capacity-only commit is issued when an ACM capacity is waiting,
  the state is IDLE or WAKING and every partition is ready;
* nothing is issued within 3 cycles of the previous commit.

The token is in the root register in cycle ``s+1``, in the drive flops in
``s+2`` and in the partition port flops in ``s+3``. Every partition copies its
shadow registers into its active ones from ``s+4``. In the same cycle
``MAP_ACTIVE`` and ``RATE_ACTIVE`` take the shadow values (software commit
only), ``CTRL.COMMIT`` reads 0 and ``COMMIT_COUNT`` counts the commit.

A software load takes about 157 cycles from the write of ``CTRL.COMMIT`` when
the partitions answer the wake request at once, so a request is eligible
from the first strobe after that.

An ACM update passes two register stages before it reaches the tables. The ACM
pins are on the north edge with an input delay of 445 ps, which leaves too
little of the cycle for the wire of about 330 um to mid-spine. The first stage
is therefore a plain input register in the north end cap, with only the reset
of ``acm_valid`` in front of it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``n``
     - ``acm_*`` sampled, input flops in the north end cap
   * - ``n+1``
     - ACM stage at mid-spine
   * - ``n+2``
     - ``MODCOD[b]`` holds the new index and beam ``b`` is marked
   * - ``i >= n+3``
     - the sweep issues the beam into the configuration pipeline
   * - ``i+6``
     - capacity in the root register, ``STATUS[9]`` set

The sweep visits one beam per cycle, so a marked beam is reached within 64
cycles while the pipeline is free. A marked beam is issued only in IDLE or
WAKING with every partition ready, and is computed with ``RATE_ACTIVE``.
When its capacity enters the root register, an ACM capacity is waiting
(``STATUS[9]``) until the next commit of either kind.
Updates that arrive during LOADING or LOADED stay marked. The load step of
a beam clears its mark and uses its latest MODCOD, and a beam updated after
its step is recomputed after the software commit with the newly active
rate. ACM work never holds a software commit back.

A capacity-only commit is not issued once a load has started, because a
commit copies every shadow register and the partitions then hold part of the
new software configuration. An ACM capacity that is waiting when a load
starts is therefore committed with the software commit.

APB crossing
~~~~~~~~~~~~

The APB slave runs on ``pclk`` and the registers live in the core. The slave
takes an access at the edge that samples its access phase, when its own
request is low and the synchronized acknowledge is low. It loads the address
and write data into request registers without reset and raises its request.
The core sees the request through a two-flop synchronizer. In the first
cycle in which it sees the request, it copies the address, write data and
direction into access registers of its own. In the next cycle it does the
access from that copy, or for a table read, issues a read item and answers
when the item reaches the operand stage. It then raises its acknowledge,
with the error flag and read data held stable behind it. The slave sees the
acknowledge through its own synchronizer, drives ``pready`` for one cycle
from a flop and drops the request. The core drops the acknowledge once it
sees the request low.

The request registers do not change between the request and the
acknowledge, so they are stable when the core copies them. Every decode,
table write and read select works from the access registers, inside the
core domain. Only the 27 access flops and the first flop of the request
synchronizer are timed against the crossing bound of one core period, and
no table register is. The access registers are reset with the core, so no
decode is unknown after power-up.

``pready`` rises 4 or 5 ``pclk`` cycles after the access phase begins. An
access that follows another at once may wait for the previous acknowledge to
fall, so it takes up to 6.

During a core reset the core's handshake keeps working: it acknowledges every
request it sees with the error flag set and does nothing else. The slave
never waits on a core that cannot answer, and needs no view of the core
reset. Because the release of the core reset lags ``rst_n`` by 4 clk cycles
and the request crosses in at most 3, an access phase sampled while ``rst_n``
is low always meets the reset at the core.

Resets
~~~~~~

``rst_n`` goes through a reset synchronizer at mid-spine, then a root
register, then one leaf register for each region (north cap, mid-spine,
south cap, each pair). Each partition's ``rst_n`` is driven from a flop fed
by the root, the same depth as the leaves. Only the two synchronizers have
asynchronous reset flops. Let ``E`` be the first clk edge after ``rst_n``
falls and ``F`` the first after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - From edge ``E+2`` every top control flop holds its reset value, and
       from ``E+3`` every partition is in reset. All descriptors in the top
       are dropped, ``cls_ready`` and every ``gwN_valid`` are low,
       ``cls_hold`` is all ones, gateway credits are 0 and ignore pulses
       until the first ``GW_CREDIT`` write, nothing is granted until the
       first software commit,
       every register takes its reset value. APB accesses that reach the
       core complete with ``pslverr`` and no effect. ``cls_ready`` rises in
       cycle ``F+4`` (``F+5`` if the synchronizer resolves late).
       ``cls_hold`` follows the partitions' flags, about 4 cycles later.
   * - ``presetn`` alone
     - The slave drops its request and ``pready`` and returns to idle. An
       access that the core has already copied completes in the core
       without an acknowledge, and nothing else is written. No register and
       no traffic is affected.

A classifier transfer in cycle ``E`` or ``E+1`` is still taken and is
dropped by the reset.

No decision in the top reads a register that power-up leaves unknown. The
stage kinds and product flags of the configuration pipeline, the allocator's
rotation masks and the APB access registers have a reset, and every decode of
a beam, partition or slot number from a register without reset is gated by a
valid bit that has one. A four-state simulation therefore shows no unknown
control signal once the reset has reached every leaf.

``rst_n`` must stay low for at least 48 clk cycles. The top itself needs much
less. The synchronizer keeps its output low for two edges after the
release, so every leaf sees at least two reset cycles, and the deepest top
flop is reset 2 edges after ``E``. The partitions get their reset 3 edges
after ``E``, and their own clearing must fit in the rest of the 48 cycles.
The APB crossing adds nothing, because the core answers requests during the
reset.

``presetn`` must stay low for at least 4 ``pclk`` cycles. The request falls at
the first ``pclk`` edge of the reset. The core sees it low within 3 clk cycles
and finishes an access that it has already copied in at most 7 more. Its
acknowledge is therefore low within 12 clk cycles of that edge, before the
second ``pclk`` edge of the reset. The acknowledge synchronizer needs two more
edges. After 4 cycles the slave therefore sees the true acknowledge, and an
access in the first cycle after the release starts at once. A shorter reset is
still safe, because the slave waits for the acknowledge to fall, but that
first access may wait a few cycles.

Wake rule
~~~~~~~~~

Beside each pair, the top drives ``wake`` for each partition from a flop. The
partition has a reason when its spine FIFO holds an entry or the
configuration root asks every partition to stay awake. The root asks while a
software commit is pending, an ACM capacity is waiting, a beam is marked or
a configuration item or token is in flight. ``wake`` stays high for 16
cycles after the last reason, so that closely spaced descriptors do not wait
for a new wake round trip each.

A counter records how many consecutive cycles ``wake`` has been high, up to
8. The top sends ``enq_valid``, ``cfg_valid`` or ``cfg_commit`` to a
partition only in a cycle in which the counter is at 8 and its sampled
``awake`` flop is high. The round trip from the ``wake`` flop to that
``awake`` flop is at most 5 cycles (the partition's port flop, its gate
decision within 2 cycles, its ``awake`` flop and ours), so the ``awake`` seen then was formed after the partition
sampled ``wake`` high. Because a partition never closes its gate while it
samples ``wake`` high, the gate is open and stays open.

The root issues configuration items and commits only after every pair has
reported this condition. Its own request must have been high for 4 cycles,
because a report reaches the root two cycles after it was formed at the
pair. That way the request already held ``wake`` when the report was formed,
and it keeps ``wake`` high until the last item has left.

Assertions
~~~~~~~~~~

The RTL checks in simulation that:

* every ``cfg_commit`` reaches all eight partitions in the same cycle, 3
  cycles after the strobe was sampled, and never with ``cfg_valid``;
* every valid answer arrives in the slot of the port that granted it, with
  ``deq_gw`` equal to that port;
* no enqueue or configuration transfer goes to a partition without ``awake``
  and 8 cycles of ``wake``, and no enqueue without an enqueue credit;
* no grant is issued on a port without credit, and no partition is granted
  in two consecutive cycles;
* no skid buffer, spine FIFO or credit counter overflows, and no spine FIFO
  pointer passes its last entry.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of 94.878 x 142.56 um (die), with a core of
92.718 x 140.4 um (1,717 sites by 520 rows), an aspect of 1.5 to 1. The core
is sized from the synthesis with seven class queues per beam (run ci-2): the
cells and the five macros take 6,768 um2 at their Liberty and LEF areas,
which is 52% of the core. At eight classes the same rule gave 95.04 x
142.56 um, and placement, scan flops, port buffers, repair and taps brought
it to 56.5% (run part-place-2).

The data flow sets the floorplan. Every port is on the east edge, which is
the long edge that faces the spine, in the order of the data flow: clock and
reset in the middle, enqueue and configuration above, grant and dequeue
below. The port flops are held to a 5 um strip along that edge (175 of
them). The four banks form a 2 x 2 group against the west edge, turned so
that their pins, which are all on one edge on M4, face east toward the
logic. The two bank columns are 5 um apart, which leaves room for pin access
and for the hold buffers at the bank inputs. The queue-state regfile sits
between the banks and the selector logic, next to the bank pins, because the
pointer loop runs from regfile to bank and back.

A mirrored copy (MY) is flipped about its vertical axis, so its port edge is
on the west and it meets the spine from the other side. Every pin keeps its
height, so each copy sees the same distance from its spine stage to each pin,
and one set of budgets holds for both orientations.

Top
~~~

The top's outline is derived from the partition's abstract. It is
224.316 x 665.82 um: two partition columns of 94.878 um beside a spine of
30.24 um, four pair rows of 142.56 um, plain channels of 10.26 um between
them (the limit is 12 um), end caps of 30.24 um and a margin of 2.16 um. The left copy of
each pair is R0 and the right one MY, so both port edges face the spine.
Pair 0 is at the north end. The channels carry only wires, taps and
repeaters; they have soft placement blockages.

The classifier and ACM pins are on the north edge, the gateway ports on the
south edge, and APB, ``sf_strobe``, clock and resets on the west edge in the
middle channel, next to the commit root at mid-height. Scan inputs are in the
north channel and scan outputs in the south one.

Clocking
--------

There is one core clock, ``clk``, and the APB clock ``pclk``, which clocks
only the APB completer in the top. Both are 100 MHz in the shift mode.

Each partition has one integrated clock gate at its clock root, which the
wake controller drives from the ungated clock. Only the ``rst_n``, ``wake``
and ``awake`` port flops, the wake controller and the tick flop are on the
ungated clock. The gate is held open during reset and by ``scan_en``. The
clock tree below the gate is built to the slow corner, with the SRAM clock
pins on the register tree, so that the banks are clocked with the flops that
drive them. Each SRAM clock pin (25 fF) gets a buffer of its own, fed from
the same net as the nearest leaf buffer, since two of them on one leaf net
took its slew to 84 ps at the typical corner, over the kit's 60 ps. The
top's tree is balanced to the partitions' insertion delay read from their
views.

The top's registers that share an enable sit behind clock gates that
synthesis puts in (980 ICGx2 gates for 9,341 of the 10,120 registers), so
that the tables, the spine FIFOs and the pipeline stages take no clock edge
while they hold. Synthesis ties each gate's test enable low, and a hook after
the floorplan puts it on ``scan_en``, so the gates are open in shift mode.
Without them the top took every edge while the design idled, and the whole
design's idle share was 17.9% (run checks-4); with them it is 6.4%
(checks-5). The first flop of a top chain can sit behind a gate, where it is
clocked later than the mean arrival that the port delays count from, so each
scan input takes a delay cell as its port buffer to keep its hold.

Scan
----

The partition has 8 chains of 646 or 647 flops, swapped to scan flops after
the floorplan and stitched by location after the first global placement.
The kit's scan flop has only an inverted output, so each link inverts.
``scan_en`` has its own buffer tree. Every scan output leaves through a
buffer at its pin, so no port meets the last flop of a chain directly. In the top, chain ``c`` (0 to 7) runs
through chain ``c`` of partitions 0 to 7 in order, chains 8 to 14 hold the
top's ``clk`` flops (1,435 or 1,436 each) and chain 15 its 64 ``pclk`` flops, so that
no chain crosses between clocks. The reset synchronizers are not in any
chain.

Power grid
----------

The partition has rails on M1 and M2 and straps on M5 and M6, with its
supply pins on M6. The M5 straps stand 2.7 um apart, since most of the drop
is in the thin rails between them. Over the SRAMs, M5 straps 1.08 um apart
cross their M4 supply pins, and 0.54 um apart over the register file, which
is only 8.36 um wide and draws its current over few columns of vias. The top
has a mesh on M8 and M9 with vias through M7 to the partitions' M6 and to
its own M5 and M6 grid, and is fed at bump pads on the M9 straps, with a bump
column over each strip of banks along the east and west edges. Each rail has
a 16 um bump on every second M9 strap of its net, 43.2 um apart across the
die and along the strap, with the two rails staggered by half that (90 bumps
a rail). The IR-drop run feeds each bump at points 2 um apart on the strap
under it. The 3% drop
limit per rail is shared as 0.3% in the partition and 2.7% in the top, since
the drops of the two levels add.

Port budgets
------------

Partition ports
~~~~~~~~~~~~~~~

Every partition port has a flop at the pin inside the partition, and the top drives or
samples it from a flop of its own in the pair's port stage. One budget holds for all ports
and all eight copies. It is set in the partition constraints as two shares of the period,
counted from the mean clock arrival at the partition's registers. These are the budgets
after the rebudget from flat timing (see Before and after below):

.. list-table::
   :header-rows: 1

   * - Direction
     - Budget in the partition SDC
     - func (1.111 ns)
     - shift (10 ns)
   * - input, max
     - data arrives at 65% of the period
     - 722 ps
     - 6.5 ns
   * - input, min
     - 0
     - 0
     - 0
   * - output, max
     - data must leave by 30% of the period (output delay 70%)
     - 778 ps
     - 7.0 ns
   * - output, min
     - 0
     - 0
     - 0

The first budget, which the derivation below gives, was 35% for an input's arrival and 65%
for an output delay.

So on every crossing the launching side keeps 35% of the period and the capturing side
the rest, less the 30 ps setup uncertainty. We give the capturing side more because that is
where the hold buffers land.

Launching side, worst case at SS, 0.63 V, 100 C (estimate):

* clock to output of the port flop: 50 to 70 ps (SDFH, LVT);
* wire from the spine stage to the farthest pin: the pins span 142 um along the partition's
  spine edge and the spine is 30 um wide, so about 105 um with one repeater, 80 to 100 ps;
* skew between the top's launching clock and the partition's mean arrival, with the top's
  tree balanced to the partition's insertion delay: up to 30 ps (the sign-off bar for
  registers on port paths on ASAP7).

That is 160 to 200 ps against 389 ps, which leaves about half of the launching share for the
skew behind the gated partition root that only flat timing shows.

Capturing side: the pin-to-flop wire inside the partition is under 5 um (the port flops are
held to a 5 um strip along the port edge), and the flop's setup is 20 to 30 ps. The rest
(over 600 ps) is room for hold buffers, which are slow at SS (3 to 5 delay cells, about 150 ps).

The partition's slow view, written from the first placement with ideal clocks (estimate),
gives 110 to 140 ps from ``clk`` to its outputs (``deq_valid`` 133 ps, ``deq_data[0]`` 112 ps,
``enq_credit`` 121 ps), against the 359 ps that the output share leaves after the setup
uncertainty, and 60 to 120 ps of setup at its inputs (``enq_data[0]`` 62 ps, ``grant_valid``
117 ps, ``cfg_commit`` 114 ps), against about 690 ps. These grow by the clock tree's skew
behind the root gate, which the views do not have yet.

Minimum delays of 0 assume that the top launches no earlier than the partition's mean
capture. The top's clock to output at FF (15 to 20 ps) then covers the 8 ps hold
uncertainty and the flop's hold time. Any skew beyond that is found in flat timing and goes
into the rebudget.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (max)
     - Source
   * - classifier in
     - ``cls_valid``, ``cls_data``
     - clk
     - 555 ps
     - specification
   * - classifier out
     - ``cls_ready``, ``cls_hold``
     - clk
     - 555 ps
     - our choice, half a period, both from flops
   * - ACM feedback
     - ``acm_valid``, ``acm_beam``, ``acm_modcod``
     - clk
     - 445 ps
     - specification
   * - superframe strobe
     - ``sf_strobe``
     - clk
     - 390 ps
     - specification
   * - gateway out
     - ``gwN_valid``, ``gwN_data``
     - clk
     - 500 ps
     - specification
   * - gateway credit in
     - ``gwN_credit``
     - clk
     - 500 ps
     - our choice, like the gateway outputs
   * - APB in and out
     - ``psel`` to ``pwdata``; ``prdata``, ``pready``, ``pslverr``
     - pclk
     - 3 ns
     - our choice
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - clk
     - 2 ns in shift, 111 ps in func
     - specification in shift; in func the scan ports carry nothing, and a tenth of the period keeps them timed without driving repair
   * - resets
     - ``rst_n``, ``presetn``
     - none
     - bounded to 1.111 ns, no hold check
     - asynchronous, each only into its reset synchronizer

Every minimum delay is 0. All delays count from the mean clock arrival at the registers
(``at_mean_arrival``). In shift mode the functional ports keep the same absolute budgets.

Crossings between clk and pclk are bounded to one functional core period each way
(``set_max_delay -ignore_clock_latency``) and have no hold check. The APB handshake's
two-flop synchronizers take two cycles, and the address, write data and read data are held
while the request is up, so one period leaves a cycle of margin.

Before and after
~~~~~~~~~~~~~~~~

The partition was hardened once on the first budgets, the top was routed around it, and
the two levels were timed flat with extracted parasitics (setup at SS, hold at FF, all eight
copies under the top's constraints, run ``flat-1``). The partition's own side of every
crossing took under 200 ps at SS: 193 ps from an input pin to its flop, and 185 ps from
the clock to an output pin. The top's side took far more on some copies. Its grant flops for
the two north pairs are placed toward the egress allocator, so the path from such a flop to
``grant_gw`` of partition 0 took 715 ps, or 64% of the period, against the 35% that the
first budget gave the top. On outputs the top took up to 730 ps (66%), against 65%.

We moved the shares to what the top uses, with a margin, and hardened the partition again
on them. The partition keeps well over 100 ps on both sides.

.. list-table::
   :header-rows: 1

   * - Budget
     - Before
     - Flat slack that moved it (SS, worst copy)
     - After
   * - partition input max
     - 35% (389 ps)
     - +172.5 ps, ``slice[0]`` ``grant_gw[1]``; top side 715 ps
     - 65% (722 ps)
   * - partition output max
     - 65% (722 ps)
     - +166.5 ps, ``slice[2]`` ``deq_valid``; top side 730 ps
     - 70% (778 ps)
   * - partition input and output min
     - 0
     - +41.9 ps hold at FF, ``slice[1]`` ``hold_beam[7]``
     - 0

Crosstalk at the top
--------------------

The router's own repair against crosstalk is off at the top, and sign-off
times every coupling as a grounded capacitance. We measured the exposure on
the routed top of ``top-route-5``, which ``signoff-full-3`` rebuilt byte for
byte, with ``make crosstalk-top`` (run ``crosstalk-1``).

Layers
~~~~~~

The preferred directions in the technology LEF alternate from M1, which is
vertical, so M2, M4 and M6 are horizontal and M3, M5 and M7 vertical. The
partition routes up to M6 and its abstract blocks M1 to M6 over its whole
outline, so a top wire can cross a partition only on M7. There it would run
at right angles over the partition's M6, whose coupling to it is a crossing
and not a parallel run. In ``crosstalk-1`` the top had no wire over a
partition except 35 um of M4 at the pins on the partition edges, and 86% of
its signal wire lay in the spine:

.. list-table::
   :header-rows: 1

   * - Layer
     - Spine (um)
     - Channels (um)
     - End caps (um)
     - Over the partitions (um)
   * - M2
     - 28,970
     - 2,217
     - 3,343
     - 0
   * - M3
     - 130,083
     - 8,275
     - 7,143
     - 0
   * - M4
     - 39,096
     - 6,932
     - 9,577
     - 35
   * - M5
     - 144,335
     - 9,274
     - 5,409
     - 0
   * - M6
     - 12,108
     - 4,912
     - 5,719
     - 0
   * - M7
     - 87,720
     - 5,876
     - 2,171
     - 0

The margin outside the core holds another 3,316 um. The clock nets add
20,957 um, and run on the tree's own rule with twice the spacing.

Coupling per micron
~~~~~~~~~~~~~~~~~~~

Two nets on neighbouring tracks couple by 0.11 to 0.12 fF per um of their
common run, which is what the extraction gives for the longest pairs on M5,
M6 and M7 (for example 7.98 fF over 66.6 um of M7). Over the 6,932 top
signal nets of 20 um or more, a wire carries 0.176 fF/um, of which 0.115
fF/um, or 65%, couples to other nets. The 144,466 pairs of nets that run side
by side share 199 mm, and no pair shares more than 90 um, since repeaters
cut the long spine wires into stretches of about 60 um.

Glitches
~~~~~~~~

A net that holds still while its neighbours switch sees at most the share
of its capacitance that couples to them, times the supply. We allow a
glitch of 30% of the supply, 0.19 V of the 0.63 V at SS, which stays well
below the switching point of the receiving gate at about half the supply.
A long top wire with a neighbour along its whole length has a share of
0.12 / 0.176 = 0.68, so the bound alone does not clear it, and the holding
driver then sets the glitch.

A glitch on a data net is over before the capturing edge whenever the net's
delay with the coupling is within its slack, so the delay criterion below
covers data nets. A glitch is captured on its own only on a clock net or an
asynchronous reset. The clock nets have twice the spacing. The nets into
the two reset synchronizers are 0.2 and 0.13 fF, at the synchronizers. The
ports before them carry 9.9 fF each, with shares of 0.29 for ``rst_n``
(0.18 V) and 0.35 for ``presetn`` (0.22 V). ``presetn`` is over the bound
without its external driver, which we do not know.

Delay
~~~~~

A neighbour that switches against a net doubles the coupling that the net
must charge (a Miller factor of 2), and one that switches with it takes it
away. The net's added delay is about its driver's resistance times the
coupling. On the worst path of ``crosstalk-1`` the timer added 260 ps for
53 fF more, 4.9 ps a fF at the slow corner, mostly behind BUFx2 drivers. A
net of 20 um couples by 0.115 x 20 = 2.3 fF, about 10 ps, so shorter nets
matter only in numbers.

So a net needs a fix when its path's slack at SS is less than the sum of
these delays along it. We let the timer take that sum, with every data
net's coupling doubled for setup at SS and taken out for hold at FF, and
the clock nets as extracted:

.. list-table::
   :header-rows: 1

   * - Couplings
     - Setup WNS, SS
     - Setup TNS, SS
     - Endpoints below 0
     - Hold WNS, FF
   * - as extracted
     - +42.1 ps
     - 0
     - 0
     - +15.2 ps
   * - doubled for setup, none for hold
     - -152.9 ps
     - -3,173 ps
     - 56
     - +0.6 ps

Hold needs no fix. The 56 endpoints are in the register read multiplexer,
the configuration lookup and the grant ports of pair 0, whose paths run
through long spine wires behind BUFx2 drivers. The longest parallel runs
need none: every net of the 30 longest runs keeps at least 159 ps of setup
and 3 ps of hold in the same analysis, since they are the spine's repeated
wires, which have a cycle of their own.

Fix
~~~

The threshold is the delay criterion above: a path needs a fix when its
slack at SS is less than what the doubled couplings add along it, which the
timer takes with every data net's coupling doubled at SS and taken out at
FF. On the 34 endpoints that the spacing of ``crosstalk-2`` left below 0,
each path met setup by 77 to 251 ps as extracted and lost 165 to 291 ps to
the doubled couplings, mostly on wires of 15 to 43 fF and 40 to 115 um behind
x1 to x3 drivers. The cause is weak drivers on long coupled wires, not short
slack.

We keep two fixes, both in the top's route hooks, which the partition does
not use:

- Before global routing, the nets of 20 um or more on the paths that miss
  setup with the placed wires at 1.65 times their capacitance (the factor of
  2 on the 65% that couples) get twice the width and spacing. In
  ``crosstalk-2`` that spaced 107 nets.
- After global routing, setup is repaired on the global routes with every
  layer's capacitance at 1.65 times the platform's, changing only the cells
  of failing paths, before the flow's own repair at the platform's RC. In
  ``crosstalk-3`` that resized 117 cells.

Letting that repair size the whole design (``crosstalk-3a``) met the setup
bound in full, but it upsized the APB input registers, whose longer hold
time took their hold at FF to +12.2 ps as extracted, below the 13 ps the top
keeps. The layout is ``crosstalk-3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - crosstalk-1
     - crosstalk-2
     - crosstalk-3
   * - Setup WNS, SS, couplings as extracted
     - +42.1 ps
     - +67.0 ps
     - +84.4 ps
   * - Hold WNS, FF, couplings as extracted
     - +15.2 ps
     - +15.1 ps
     - +15.5 ps
   * - Setup WNS, SS, data couplings doubled
     - -152.9 ps
     - -163.5 ps
     - -26.3 ps
   * - Setup TNS, SS, data couplings doubled
     - -3,173 ps
     - -1,312 ps
     - -165 ps
   * - Endpoints below 0, data couplings doubled
     - 56
     - 34
     - 10
   * - Hold WNS, FF, data couplings taken out
     - +0.6 ps
     - -0.8 ps
     - +0.5 ps
   * - Standard cells with taps
     - 44,854
     - 44,994
     - 44,983

Hold without the couplings is back above 0, so we add no hold margin for
them. Seven of the ten endpoints left run from pair 0's ``deq_valid``
through repeaters on wires of 72 to 115 um to its clock gates, and three of
those wires couple 73% to 84% of their capacitance, more than the factor of
1.65 assumes. The other three are two configuration lookup paths and one
register read path, at -26.3 ps at worst.

The top built from the RTL of release 1.1 takes the same hooks (run
crosstalk-4). Ten endpoints are again below 0 with the data couplings
doubled, at -28.4 ps at worst: five register read paths behind one address
register and five answer registers beside pair 0. Hold with the couplings
taken out is +0.6 ps.

Not analysed
~~~~~~~~~~~~

- Timing windows. The factors of 2 and 0 assume that every neighbour
  switches in the same instant, which bounds the effect from above.
- Coupling between top wires and the partitions' wires, since the top's
  extraction sees the partitions as abstracts, and coupling inside the
  partitions.
- Crosstalk on the clock tree, whose nets keep their extracted couplings.
- The glitch on ``presetn``, which depends on its external driver, and the
  holding resistance of the drivers on long data nets.
- The spacing of the 107 nets, which sign-off's routing step checks against
  the LEF's spacing and not against their rule.

Protocol models
---------------

Two Murphi models were checked before the RTL that they describe was written. ``make model`` runs both, outside CI.

Message model
~~~~~~~~~~~~~

We model-checked the messages between the top level and the partitions in
Murphi before writing the RTL. The model is ``model/murphi/messages.m``, and
``make model`` runs it with rumur outside CI. One rule is one ``clk`` edge.
Every boundary signal is one register stage, and a partition takes a message
only at an edge that its clock gate passes. A message that meets a closed gate,
or that the receiving state does not expect, is an error.

The model covers the enqueue transfers with their credits, the grants and
dequeue answers with the gateway credits, ``wake`` and ``awake`` with the
partition's clock gate, and the configuration writes with the commit. The
classifier, the software, ``sf_strobe``, the gateways' credit returns and the
allocator's rotation act freely in every cycle. At any point the inputs may
stop. After that, strobes and gateway credits come every cycle and the design
must drain.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Partitions
     - 2, one beam each
     - 8, eight beams each
   * - Gateways
     - 2, with 1 and 2 credits
     - 4, with up to 255 credits
   * - Spine FIFO, partition input FIFO
     - 2 entries, 1 entry
     - at least the credit round trip, 4 entries
   * - Descriptors inside the design
     - at most 2 per beam, 3 in all
     - 1,024 per partition
   * - Wake round trip, sleep delay
     - 4 cycles, more than 4 cycles
     - 8 cycles, more than 16 cycles
   * - Remap
     - beam 0 from gateway 0 to gateway 1, beam 1 on gateway 1
     - any

The properties are:

* no enqueue, grant, configuration write or commit reaches a closed gate;
* an enqueue only with a free input entry, at most one grant every two
  cycles, one answer per gateway and cycle, and no commit beside a
  configuration write;
* enqueue and gateway credits are conserved, and are full when the design is
  empty;
* every descriptor is in exactly one place, and each beam's descriptors reach
  the gateway ports in arrival and sequence order across the remap;
* all partitions take a commit in the same cycle, and the active map is the
  one last committed;
* a partition with its gate closed is idle;
* the design is empty, with every credit back, within 21 cycles after the
  inputs stop. This replaces a deadlock check, since a stuck state cannot
  drain.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Result
     - States
     - Time
   * - ``fixed``
     - as specified
     - pass
     - 2,589,452
     - 111 to 123 s, 4 threads
   * - ``old_wake_enqueue``
     - top sends on a stale ``awake``, descriptors only
     - fails: enqueue reaches a closed gate (DR-4)
     - 137
     - below 1 s
   * - ``old_wake_commit``
     - top sends on a stale ``awake``, commits only
     - fails: commit reaches a closed gate (DR-6)
     - 43
     - below 1 s
   * - ``wake_only_sleep``
     - partition counts only cycles with ``wake`` low
     - fails: stale grant taken as the gate closes
     - 144,901
     - 10 to 12 s

``make model`` passes when the first run passes and the other three fail on
the property named. Each verifier takes about 40 s to compile, so the
whole target takes about 5 minutes.

The model reproduces DR-4 and DR-6 on the rule before the fix. In DR-4 a
descriptor enters a partition's spine FIFO in cycle 3 and the top sends it in
cycle 4, when ``wake`` rises, on an ``awake`` that still shows the gate open.
The partition closes its gate at the end of cycle 4, before it sees ``wake``,
so it misses the descriptor in cycle 5. DR-6 is the same race with a commit
request set one cycle before the strobe.

It also found that the sleep condition must count idle cycles, not only cycles
with ``wake`` low. ``ready_gw`` reaches the allocator late, and the allocator
masks only last cycle's grantee, so a partition that has just served its last
descriptor can get one more grant, which ``wake`` does not cover. If the
partition closes its gate as that grant arrives, the grant or its empty answer
is lost with the gateway credit. The partition must therefore close its gate only
after more than 16 consecutive cycles in which it was idle, ``ready_gw`` was 0
and ``wake`` was low. In the model two such cycles are enough and one fails.
Idle also requires every pulse output (``enq_credit``, ``deq_valid``,
``ready_gw``) to be low, because a gated flop holds its value and the top
samples it every cycle.

The count for ``wake`` held includes the cycle in which the top decides to
send. The model passes with a count of 2, 3 and 4 and fails with 1, because
its gate opens in the cycle after ``wake`` is sampled. The full round trip of 8
cycles makes the rule hold for any opening delay.

The model leaves out classes, tags and shaping (every backlogged beam is
eligible), the occupancy cap and hold flags, the skid buffer and the spine
FIFO's credit loop, ACM updates and all configuration values except one map
entry, the APB domain, resets and scan. It has one beam per partition, so a
partition never chooses between beams, and only one remap. The latencies are
shortened: the answer comes one cycle after the grant, the gate opens one
cycle after ``wake``, and a freed gateway entry returns its credit in the same
cycle. These are left to the testbench.

Queue pipeline model
~~~~~~~~~~~~~~~~~~~~

The queue engine's pipeline was model-checked before its RTL was written, in
``model/murphi/queue_pipeline.m`` (``make model-queue``). One rule is one
clock cycle, and the state holds every table and register of the engine: the
regfile entries, the ``backlogged`` and ``unlinked`` flags, the registered
``queue_servable``, the bank words, the input FIFO, the decision register, the
data-stage, write-stage and last-write registers, the free-pointer cache, the
reset counter, the free lists, the refill in flight and the late link. Each
cycle the environment may decide one servable queue (never in two
consecutive cycles) and may put one descriptor into the FIFO.

The model has only the stalls and bypasses of the RTL: forwarding of the
write presented in the same cycle and of the last write, a regfile read at
the edge of a write to the same entry returning an unknown word, field masks,
dequeue priority on the read port and the banks, the three enqueue cases,
replay of an enqueue, the enqueue issue levels, the late link with its
cancellation by a dequeue of the old tail, the throttle, and the free pool
with two-slot nodes, fill, spill and refill in rotation.

It checks:

* ownership: a ghost owner for each slot (counter, cache, list, refill, a
  queue's descriptor, a queue's reserved tail), moved in the cycle the design
  moves the slot, with an assertion on every move and every bank write; every
  free slot is found exactly once in the free structures, and the free count
  matches;
* data and order: each descriptor carries a sequence number of its queue, and
  a dequeue must read the number recorded for that slot and the next one due
  for its queue; with nothing in flight, each queue's chain runs in order from
  its head to its reserved or unlinked tail;
* the forwarding rule (review item DR-1): every view built in the data stage,
  and every count written back, equals the queue's true count;
* start tags (review item DR-10), with a scheduler stand-in that charges each
  head once: at the tag update if the queue is then backlogged, or on a rising
  ``queue_backlogged`` while no service is in flight;
* deadlock: no state stutters, and from every state the engine can reach one
  with nothing in flight, every queue empty and every slot free.

Idle fields are left undefined (the entry of an empty queue, the word of a
free slot, the next pointer of an unlinked tail, the fields of an empty
stage), so that reading one is an error. A dequeue that used a next pointer
not yet written would therefore fail. Covers show that every path was reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - two queues
     - 2 queues, 4 slots, 2 banks, 2 lists
     - 3,718,948
     - 247 s
     - pass
   * - six slots
     - 1 queue, 6 slots, 2 banks, 2 lists
     - 3,989,109
     - 264 s
     - pass
   * - stale write
     - two queues, no same-cycle forwarding
     - 4 cycles
     - under 1 s
     - fails: write built from a stale count
   * - early activation
     - two queues, activation during a service
     - 11 cycles
     - under 1 s
     - fails: head charged twice

Times are with four threads, most of them spent on the liveness property.
Two sizes are needed because at four slots the lists never hold two nodes, and
with one queue no second queue can meet a pending link.

What it found:

* Without the same-cycle forwarding, two enqueues to one queue in consecutive
  cycles write count 1 instead of 2. The same switch, in other traces, lets a
  dequeue read one cycle after an enqueue return the slot that now holds the
  new descriptor, and lets an enqueue one cycle after a drain write into the
  reserved slot that the drain has just freed.
* With activation allowed while a service is in flight, a queue served at
  ``d`` that drains in ``d+2`` and takes a new descriptor read in ``d+1`` is
  charged twice at ``d+4``: once by the tag update and once by the rising
  ``queue_backlogged``.
* An enqueue issued right behind one that is sent back cannot occur, since the
  pair level and the pending link are exactly the conditions for a replay. The
  design has no squash logic for it, and an assertion holds the rule.

What it leaves out:

* the full sizes (64 queues, 1,024 slots, 4 banks, 4 lists, a 16-entry cache),
  so cache overflow and the throttle level are derived in `Free slots`_ and
  asserted in the RTL, not checked here;
* lengths and handles (a sequence number modulo 3 stands for them);
* occupancy counts, hold flags, ``engine_idle``, the FIFO's credits, reset
  during traffic and the gateway field of a decision;
* the real scheduler, replaced by a stand-in that decides any servable queue
  with a start tag, which allows more orders than the selector does.

Each counterexample is a directed case of the unit testbench: enqueues one
and three cycles after each dequeue read at queue depths 1 to 3, a dequeue one
and two cycles after an enqueue read, and a dequeue in the late-link window.

Sizes and margins
-----------------

The partition's size is set by its class queues. Synthesis of the partition
alone gave these counts (runs classes-6, classes-7 and ci-1):

.. list-table::
   :header-rows: 1

   * - Class queues per beam
     - Cells
     - Registers
   * - 6
     - 23,897
     - 4,853
   * - 7
     - 25,543
     - 5,173
   * - 8
     - 27,563
     - 5,493

We build with 7 class queues per beam, the count nearest the planned 26,000
cells. Each class costs about 1,800 cells, most of them in its 8 tag
registers of 32 bits and its share of the three-stage selector. A
classifier class 7 is stored in class 6.

The plan budgeted about 2,000 hold cells per partition at the SRAM inputs
(DR-13). With the SRAM clock pins hung on the register tree, so that each
SRAM is clocked with the flops that drive it, the first routed partition
(run route-1) needed 421 hold cells in all, 173 of them at the 438 SRAM
inputs and at most 3 on one input. The outline keeps the 5 um channel
between the bank columns.

The top's own logic came to 39,723 cells at its first synthesis (run
top-place-2), 2.2 times the estimate of 18,000. Most of it is storage that
the interface requires: the shadow and active tables with their reset values
(3,712 flops), the spine FIFOs beside the pairs and the pipeline stages of
the spine. Cutting the spine FIFOs from 8 to 6 entries, the measured credit
round trip, and dropping duplicated credit values brought it to 37,410 cells
and 10,114 registers at synthesis. Each flop costs about three cells here (the
flop, an inverter that keeps its polarity and an enable mux). With the
enables turned into clock gates in synthesis the muxes went, and the top came
to 22,623 cells (run signoff-top-5), 1.26 times the estimate.

Timing margins at the slow corner, before flat timing:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Run
   * - Min-tag compare in the selector (tag loop)
     - +29.5 ps, routed and extracted
     - route-1
   * - Length x weight product (tag loop)
     - +32.5 ps at placement
     - part-place-2
   * - Free-pointer cache update (pointer loop)
     - +57.3 ps, routed and extracted
     - route-1
   * - Partition hold at FF
     - +8.8 ps, routed and extracted
     - route-1

Cells as placed
~~~~~~~~~~~~~~~

The specification gives about 226,000 cells as placed. Synthesis gives 226,927
(25,538 in the partition and 22,623 in the top), and the routed layouts give
30,046 in the partition and 44,854 in the top, so the top nearly doubles after
synthesis. We sorted every instance of both routed databases into one class by
its name and master, against the level's synthesized netlist (``make
cell-classes``, run cells-1, on the layouts of run signoff-full-3). The names
are those that the flow's steps and our hooks give. An instance in no class or
in two stops the count. Cells as placed are the standard cells with taps and
end caps, as the run records count them. Fill and decap cells, the SRAMs and
the partition copies are not cells as placed.

.. list-table:: Cells by class after routing (run cells-1)
   :header-rows: 1

   * - Class
     - Partition
     - Eight partitions
     - Top
     - Whole design
   * - Logic from synthesis
     - 25,494
     - 203,952
     - 21,634
     - 225,586
   * - Clock gates from synthesis
     - 1
     - 8
     - 979
     - 987
   * - Tie cells
     - 85
     - 680
     - 18
     - 698
   * - Taps
     - 570
     - 4,560
     - 2,007
     - 6,567
   * - End caps
     - 1,912
     - 15,296
     - 4,900
     - 20,196
   * - Port buffers
     - 181
     - 1,448
     - 186
     - 1,634
   * - Scan output buffers
     - 8
     - 64
     - 8
     - 72
   * - Clock tree buffers
     - 105
     - 840
     - 622
     - 1,462
   * - Repair buffers (slew, load, fanout, length)
     - 1,255
     - 10,040
     - 5,543
     - 15,583
   * - Hold cells
     - 435
     - 3,480
     - 8,957
     - 12,437
   * - Cells as placed
     - 30,046
     - 240,368
     - 44,854
     - 285,222
   * - Without taps and end caps
     - 27,564
     - 220,512
     - 37,947
     - 258,459
   * - Fill and decap cells (not counted)
     - 36,992
     - 295,936
     - 108,324
     - 404,260

The partition's clock tree buffers include the six buffers of its SRAM clock
pins. Synthesis' own tie cells are replaced by the flow, which names them after
their loads, so they are counted by master. Of the synthesized instances, 10
tie cells at the top and 33 inverters and 10 tie cells in the partition are
gone from the layouts.

The whole design has 285,222 cells as placed, 1.26 times the 226,000 of the
specification, and 258,459 without taps and end caps. The release layout
(run signoff-full-4, after the fixes of section Crosstalk at the top) has
130 more hold cells and one load-slew buffer fewer at the top, so the top has
44,983 cells and the whole design 285,351 (258,588 without taps and end
caps). The layout of release 1.1 (run signoff-full-7) has 285,202 cells as
placed (258,439 without taps and end caps), with 44,834 at the top, of which
9,551 are hold cells. The partition grows by
18% after synthesis. The top grows by 98%, and three classes make that growth.
They are the hold cells (8,957), the repair buffers (5,543) and the taps and
end caps (6,907).

Most of the top's hold cells are on scan links. Of its 8,957 hold cells, 7,369
sit between the inverted output of one scan flop and the scan input of the
next, and 5,893 of those are on links whose two flops are behind different
clock gates. The flow leaves ``scan_en`` free in the functional mode, so that
shift paths get hold repair too, and the top's hold repair keeps 25 ps in hand.
That margin was set for the top's inputs in flat timing, but it applies to
every endpoint. The scan stitch orders the top's flops by location and not by
clock gate, so most links join two gated branches of the tree. The partition
has one gate at its root and keeps 15 ps, and it needed 182 hold cells on the
5,165 links of its chains. At the top the hold repair after the clock tree
stopped at its limit on added cells, after 7,174 (our hook's line is "clock
tree: hold repair added 7174 cells"), and the repair after global routing added
1,783 more. Before that repair the worst hold slack at FF was -15.1 ps, while
8,125 endpoints were under the margin. The crossings from the partitions into
top registers, for which the margin was set, carry 679 hold cells. The top's
hold cells take 549 um2, and those on scan links 450 um2, about 7% of the top's
6,521 um2 of standard cells (run top-route-5).

The top's repair buffers came in during timing-driven global placement, where
the flow repairs slew, load and fanout. 4,941 of its 5,282 rebuffered cells lie
in the spine. 841 are on ``scan_en``, which drives the 10,110 scan flops, the
979 clock gates' test enables and the eight partitions. 1,063 are on the nets
from the partitions' outputs along the spine. The rest are spread over about
2,400 nets, most of them with one to four each. The 25 nets with the most
take 11 to 22 each, on 85 to 250 loads.

The top's 4,900 end caps close both ends of each of its 2,450 rows, and the
partition's 1,912 also close the rows that its macros cut.

Recovery of area and power is open. The table gives what could be recovered,
which is not yet measured.

.. list-table:: Open recovery (run cells-1)
   :header-rows: 1

   * - Cells
     - At most
     - How
   * - Hold cells on the top's scan links
     - 7,369 cells, 450 um2
     - Keep the 25 ps margin for the top's ports and the partition crossings
       only, or stitch each chain within the flops of one clock gate. Both
       rebuild the top from placement or the clock tree.
   * - Repair buffers on ``scan_en`` at the top
     - 841 cells
     - A slower transition limit on ``scan_en``, which is static in the
       functional mode.

The other repair buffers at the top are mostly single buffers on long nets in
the spine, and we see no cheap way to save them. The leakage of these cells was
not measured.

Verification
------------

The top-level testbench is self-checking and written from this plan and the
interface note, with a reference model in SystemVerilog that keeps unbounded
tags. It has eleven runs of 900,109 cycles together, which sign-off timed at
41 s in Verilator on a loaded machine (run review-6). Every departure is checked for loss, duplication, order within and
across classes against the model, the sequence field, the shaping bound,
credit, and the gateway that the active map gives at the decision cycle.
The partition is tested where it stands, in all eight copies. The partition
has unit benches of its own for the queue engine and the scheduler side.

The RTL carries immediate assertions for the rules that are not visible at
the ports: the commit reaches all eight partitions in one cycle, every grant
is answered at its fixed latency on the granted gateway, no transfer reaches
a closed clock gate, and no send is made without credit. The bench turns
them on once the reset has reached every register.

The bench reaches 100% of the lines and branches of the partition's RTL, and
100% of the lines and 545 of the 546 branches of the whole design. The one
arm not reached is the else arm of ``if (request_seen)`` in the register
block, which runs only if a table read ends after an APB reset has dropped
the request. A request stays up for at least one ``pclk`` period, 9 core
cycles, and a table read ends within 7, so no legal input reaches it. It has
no exclusion, because an exclusion would also take out the reachable arm on
the same line.

Beside sign-off, the project's own checks (``make signoff``) are:

* a scan shift through every chain of each level's routed netlist, the
  partitions at the top replaced by a shift model of their chains, which
  the partition's own run covers;
* a short four-state run of the RTL in the simulator, in which none of 191
  control outputs of the top and its partitions is unknown after reset;
* flat timing across both levels with extracted parasitics, at all eight
  placements, setup at SS and hold at FF;
* standard-cell idle power as a share of full load, for partition 0 and for
  the whole design, from a gate-level run of the workload's two windows;
* the SLVT share of both levels and of the whole design;
* the partition's timing views, each of which must give every output pin a
  shorter clock-to-output than the next slower corner, because a view
  written with the slow corner loaded would hide hold misses at the top;
* the floorplan figures of both levels (outline, utilization, channels, pin
  sides, macro orientation, scan chains, routing layers).

The commit and decision-to-port latencies are checked by RTL assertions and
by the bench in every run.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0b6518a, the last change to ``rtl/``. From here
on an RTL change needs a reason from a report, a review or a failing test,
and coverage is part of the landing checks.

Known weaknesses
----------------

* A queue whose late link is pending is skipped for up to 6 cycles, so
  another class of its beam with a later start tag can go first. This needs
  an empty pool and never changes the order within a class.
* A beam is served at most once every 9 cycles, so a gateway needs five
  backlogged, eligible beams in a partition for that partition's full rate.
* A grant can find every beam of its gateway locked or ineligible, because
  ``ready_gw`` is a registered view. The answer is then empty and its credit
  returns. With one backlogged beam on a gateway, about three grants in four
  come back empty.
* The top's size is 1.26 times its estimate, and its spine is nearly full at
  placement.
* The router's own repair against crosstalk is turned off at the top, since
  it added 15,470 buffers that no limit asks for, and sign-off does not
  analyse crosstalk. Our own bound (section Crosstalk at the top) doubles
  every data coupling at once, and ten endpoints of the top still miss setup
  under it by up to 28.4 ps (run crosstalk-4). Timing windows, coupling to
  the partitions' own wires and crosstalk inside the partitions are not
  analysed.
* The top's grant flops for the two north pairs sit toward the egress
  allocator, not next to their partitions, so those crossings take most of a
  period (see Before and after). They meet timing with the rebudget.
* The scan check of the top cannot tell in which order the eight copies are
  threaded, since their shift models are alike.
* Nine of sign-off's sampled mutants survive the bench, because no input at
  the ports can tell them apart from the design:

  - equal in behaviour: ``!view_empty`` left out of the queue engine's link
    start (an empty queue is never unlinked), the head write mask held on
    (an enqueue then writes back the head that it has just read), and
    ``~pready`` left out of the APB slave's access term (the acknowledge is
    still high in that cycle);
  - unreachable: step 3 of the refill rotation (it runs only when every list
    is empty) and step 2 of the spill rotation (every list is open while a
    spill is wanted);
  - a choice among equal free lists: ``spill_choice[1]`` held at 0;
  - power only: the quiet count's reset value one lower, the pool's idle
    flag ignoring a pending fill, and a partition clock gate's test enable
    held at 1. The idle-power check sees the last of these as power, not as
    a fault.

* A second draw of sign-off's mutants (its seed 2), run as a review, left
  survivors that the bench could have caught. The hold levels are now tried
  on every beam and above 256 descriptors, the pairs subtest uses a class
  weight with bit 9 set, every efficiency entry is read back, a lone beam's
  rate is bound from below, commits meet ACM capacities above 128 bytes a
  tick in the multiplier, a late link to a queue's only descriptor is tried
  in every partition, every partition's rotation over four backlogged
  gateways is checked, and the tick phase of every partition is compared
  after resets that end on either cycle parity. Nine survivors of that draw
  remain, six in the partition and three at the top:

  - equal in behaviour: the reset of the selector's lower valid flag and of
    the partition's ``enq_credit`` flop left out (each follows a signal that
    is cleared in the first cycle of a reset, and a reset lasts at least 48
    cycles), the queue compare left out of the link match (a slot is on one
    queue only), and the ACM flag set on every configuration entry (each
    software load is followed by its commit, which clears the flag);
  - a choice among equal free lists: the refill rotation held;
  - power only: the pool's idle flag ignoring the counter or a wanted spill,
    and the tag calculator's busy flag ignoring its issue stage (sign-off
    proved this one equivalent in one of its runs and not in another);
  - not seen at the ports: an enqueue issued with one or no cached slot
    while the free lists hold more, which then takes the late-link path or
    is issued again, and keeps the order in each class. A probe in a copy of
    the RTL found such cycles in seven of the bench's eleven runs, and the
    bench passed with the fault in every partition.

* A third draw (seed 3) left five faults that the bench could have seen: a
  gateway credit counter that drops bit 4 of a software load, a grant
  arbiter that loses the top bit of its last beam served, a beam's settled
  flag compared against a wrong floor for some burst allowances, a wake
  request that lingers 9 cycles in place of 16, and a selector whose served
  class is never updated. Each now has a test: every credit bit is added on
  every port, the rotation over a partition's beams is checked at full rate
  and on spaced credits, every partition must sleep after traffic with a
  burst allowance of 12,288 bytes, descriptors 2 to 16 cycles apart must
  find the wake request still held, and the same-class activation check
  runs on all 64 beams. No survivor of that draw remains.

* A fourth draw (seed 4) left two faults in the partition that the bench
  could have seen: the top bit of the tag multiplier's low product lost,
  which needs an inverse weight above 33,825, and bit 9 of the tag that the
  sweep compares lost, which needs tags within 512 of the virtual time. A
  class-order subtest with light, equal weights and with the heaviest
  weights catches both. Five survivors remain, two in the partition and
  three at the top:

  - equal in behaviour: the wake controller's quiet count with bit 4 held
    at 1 while it counts (it runs 17, 18 to 31 and 16, and closes the gate
    in the same cycle as the count from 1 to 16 does), and the reset of the
    tag calculator's held-charge flag left out (it follows a flag that is
    cleared in the first cycle of a reset);
  - a choice among free lists: the spill choice taking list 1 while it is
    being refilled, and the spill request testing the wrong list. Each holds
    a spill back by one cycle;
  - a fraction of a byte: bit 6 of one beam's capacity lost in the shaper's
    clamp test, so that a clamp can leave up to 1/64 byte more credit than
    the floor allows. Only a model that follows the shaper's fractions cycle
    by cycle could see it, and the bench bounds the shaping instead.

* A fifth and a sixth draw (seeds 5 and 6) each caught only 24 of 30 at the
  top, below the bar of 85%, and left nine faults that the bench could have
  seen. Six now have a test: every committed map and rate is read back, the
  credit counter must saturate when a load meets a grant, the credit
  difference is taken to exactly 0 from its reset value, the grant rotation is
  tried with two backlogged beams far apart, ACM updates arrive during a
  software load, and the class order is tried with an inverse weight of 1.
  The other three survived that bench:

  - the race of a dequeue with a pending late link (R-14) was reached by
    chance only, and the empty-pool subtest ran in partition 2 alone, so a
    late link that records a wrong queue in partition 3 or 6, or a dequeue in
    partition 0 that ignores the pending link, went unseen. The subtest
    ``pool_dequeue_beside_late_link`` now reaches the race on purpose in
    every partition. With every slot in use, it sweeps the grant of the
    linking beam over eight offsets from the grant that frees the link's
    slot, and the race falls at offsets 4 and 5 in all eight partitions. It
    catches all three of sign-off's mutants (run review-6);
  - a commit that lets one beam's recomputation take its neighbour's low byte
    product gives that beam an error of at most one byte a tick. A burst of
    recomputations with strobes during it catches the same fault in both byte
    products, but no bound of the bench sees one byte a tick.

  The second draw's fault in the top bit of the multiplier's capacity
  register, on its hold path, shows only when a commit stalls the pipeline in
  the cycle after a result of 128 bytes a tick or more. The commit subtest
  used to hit it by the timing of its frames. Its stream of 64
  recomputations now has eight strobes 21 cycles apart, so that the commits
  stall results of both parities, and the fault is caught for certain (run
  review-6).

  Of the rest, the low byte product's low bits never reach the capacity, a
  spill beside a late link to the same bank cannot happen (a link needs an
  empty pool, a spill a full cache), and the others are reset values that
  follow a flop cleared in the first cycle of a reset, choices among free
  lists, cycles that the specification leaves free, or power only.
