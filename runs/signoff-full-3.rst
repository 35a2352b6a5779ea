signoff-full-3: make signoff from a clean checkout, with the release bars
=========================================================================

What was run
------------

``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release`` in a fresh clone of commit 4c4476d, with an empty
``build/``. Beside ``signoff-full-2`` it runs the bench of commit ee36c4f, with the nine subtests added after
commit b452216, and applies sign-off's release bars at both levels, under which an item on the pending list
would fail too. The RTL, constraints and flow are those of ``signoff-full-2``. It took 2 hours 42 minutes, one step after
another:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Both levels to GDS, views, hand-off files and the bump map's comparison
     - 8
   * - Sign-off of ``sched_part``
     - 19
   * - Sign-off of ``rideau_sched`` (DRC 47)
     - 47
   * - Flat timing, SS and FF side by side
     - 8
   * - SLVT share, view corners, floorplan figures of both levels, scan shift of both levels, four-state run
     - 4
   * - Idle power of partition 0
     - 20
   * - Idle power of the whole design
     - 57

From the idle-power step of the partition on, the mutant draws of ``review-5`` ran on the same machine.

Result
------

::

  SIGNOFF PASS sched_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rideau_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pass  setup inside               inside a partition: +22.3 ps
  pass  hold top                   top only: +5.4 ps, scan_in[9] -> slice[2].port_stage.fifo.write_pointer[2]$_DFFE_PP_/SI
  flat timing: all passed
  SLVT share: all passed, limit 25.0%
  PASS  view_corner_order          every pin faster at TT than at SS and at FF than at TT, FF at most 0.57 of SS (scan_out[0])
  SCAN PASS sched_part: 8 chains of 646 to 647 flops, 5173 flops, 1159 shift cycles, 93 s
  SCAN PASS rideau_sched: 16 chains of 64 to 5176 flops, 51494 flops, 5688 shift cycles, 102 s
  XCHECK PASS no unknown: 191 control outputs over 5793 cycles after reset, 600 descriptors in and 600 out
  IDLE POWER PASS sched_part: idle 0.210 mW of full load 9.620 mW is 2.18% (limit 15%), 202 s
  IDLE POWER PASS rideau_sched: idle 5.587 mW of full load 87.730 mW is 6.37% (limit 15%), 1846 s
  13 passed, 0 failed

Both reports carry ``"release": true``. The synthesized netlists and routed databases of both levels are the
same, byte for byte, as those of ``final-4`` and ``top-route-5``, and so are the netlists and SPEF of both levels
in the hand-off folder. Every figure is therefore that of ``signoff-full-1`` and ``signoff-full-2``. The GDS files
differ from earlier streams of the same databases and were not compared further.

Not in this run: the bench subtests added after commit 4c4476d, which ``review-5`` ran with sign-off's bench,
coverage, gate-level and mutant checks.
