# Rideau-SCHED

Rideau-SCHED is the forward packet scheduler of a satellite gateway baseband
hub. It queues packet descriptors for 64 spot beams in weighted class queues,
shapes each beam to the capacity of its feeder-link gateway, and sends them to
four gateways, with remaps that take effect in every partition at one
superframe boundary. It is built in ASAP7 at 900 MHz as one partition,
`sched_part`, placed eight times, and a top level, `rideau_sched`.

Status: specification and RTL in progress. Nothing is signed off.
