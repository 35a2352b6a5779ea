signoff-full-1: make signoff from a clean checkout
===================================================

What was run
------------

``make signoff THREADS=8`` in a fresh clone of commit 042ff8b, with an empty ``build/``. It rebuilt both levels
from the RTL to GDS, wrote the partition's views one corner a session, ran the whole sign-off on the partition
and then on the top, both modes, and then the project's own checks. It took 2 hours 47 minutes, one step after
another:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Both levels to GDS, views, hand-off files and the bump map's comparison
     - 8
   * - Sign-off of ``sched_part``
     - 18
   * - Sign-off of ``rideau_sched`` (DRC 50)
     - 51
   * - Flat timing, SS and FF side by side
     - 10
   * - SLVT share, floorplan figures of both levels, scan shift of both levels, four-state run
     - 4
   * - Idle power of partition 0
     - 22
   * - Idle power of the whole design
     - 55

Result
------

::

  SIGNOFF PASS sched_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rideau_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pass  setup inside               inside a partition: +22.3 ps, the same in all eight copies
  pass  hold top                   top only: +5.4 ps, scan_in[9] -> slice[2].port_stage.fifo.write_pointer[2]$_DFFE_PP_/SI
  flat timing: all passed
  SLVT share: all passed, limit 25.0%
  floorplan check: all passed
  top floorplan check: all passed
  SCAN PASS sched_part: 8 chains of 646 to 647 flops, 5173 flops, 1159 shift cycles, 84 s
  SCAN PASS rideau_sched: 16 chains of 64 to 5176 flops, 51494 flops, 5688 shift cycles, 112 s
  XCHECK PASS no unknown: 191 control outputs over 5793 cycles after reset, 600 descriptors in and 600 out
  IDLE POWER PASS sched_part: idle 0.210 mW of full load 9.620 mW is 2.18% (limit 15%), 212 s
  IDLE POWER PASS rideau_sched: idle 5.587 mW of full load 87.730 mW is 6.37% (limit 15%), 1847 s
  12 passed, 0 failed

The rebuilt netlists, SPEF files and timing views of both levels are the same, byte for byte, as those of
``final-4`` and ``top-route-5``, and the top's database is too. The GDS files differ only in the dates that the
stream format stores in each structure. Every figure of the sign-off runs is therefore that of ``signoff-part-4``
and ``signoff-top-5``, and every figure of the own checks that of ``checks-3``, ``checks-4`` and ``checks-5``.

Not in this run: the check of the partition views' corners, added after commit 042ff8b. On these views it passes,
with every output pin's fast clock-to-output at most 0.57 of its slow one (``scan_out[0]``); with the slow view
given as the fast one it fails on all 94 output pins.
