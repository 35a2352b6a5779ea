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
a beam therefore sends at most ``K_b x W + A + 16,383`` bytes. The tick is
every second cycle, counted from the end of the core reset.

Grant decision. A grant for gateway ``g`` sampled in cycle ``n`` is decided
in cycle ``n``: among the partition's beams that the active map gives to
``g``, that are eligible, not locked and have a servable class, the next one
after the last beam served, in rotating order, is chosen with its candidate
class. The decision is registered and is visible in cycle ``n+1``, which is
the decision cycle.
