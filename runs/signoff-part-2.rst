signoff-part-2: the partition's second whole sign-off
=====================================================

What was run
------------

The partition of ``final-2``, which carries the fixes of ``signoff-part-1`` (a buffer at every scan output, a clock
buffer for each SRAM, M5 straps 2.7 um apart in the core and 1.08 um over the SRAMs, 15 ps of hold margin), taken
through the whole sign-off in both modes with ``--record``. It took 29 minutes.

Result
------

Twenty-six checks passed, electrical and clocks among them. One failed, by a hair::

  FAIL  ir           fail drop/VDD: 0.30029 % (at most 0.3), 2.1 mV at engine.state.store.macro (48.676, 74.4)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-1
     - signoff-part-2
   * - Worst static drop, VDD
     - 3.33 mV (register file)
     - 2.10 mV (register file)
   * - Worst drop at a standard cell
     - 2.91 mV (clock buffers)
     - 0.98 mV
   * - Clock slew at TT
     - 84.2 ps
     - within 60 ps
   * - Ports without a buffer
     - 6
     - 0

Fix
---

The register file is 8.36 um wide, so even at 1.08 um the M5 straps over it give it few columns of vias. Its
straps are now 0.216 um wide, the next width that the kit's grid rules allow above 0.12 um, in a macro grid of its
own (``final-3``).
