signoff-full-7: release 1.1
===========================

What was run
------------

``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release`` and then ``make THREADS=8``, one after the other, in a
fresh clone of commit 9e5bf90 with an empty ``build/``, with nothing else running until the top's sign-off had
ended (the first attempt, ``signoff-full-6``, ran out of memory beside another check). Beside release 1.0 it has
the RTL of commit da561ab (gateway credit and the first grant after a core reset, run ``reset-credit-1``), the
bench of commit 0141a58, and the top's figures recorded in ``signoff-full-5``. The partition's RTL, flow and
constraints and the top's flow and constraints are those of release 1.0. ``make signoff`` passed all 15 of its
steps in 2 hours 3 minutes, and ``make`` took 1 minute:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Both levels to GDS, views and the bump map's comparison
     - 6
   * - Sign-off of ``sched_part``
     - 13
   * - Sign-off of ``rideau_sched`` (DRC 32)
     - 32
   * - Flat timing, SS and FF side by side
     - 6
   * - SLVT share, cell classes, view corners, floorplan figures, scan shift, four-state run
     - 3
   * - Idle power of partition 0
     - 20
   * - Idle power of the whole design
     - 42
   * - Hand-off and its read-back
     - 2

From the idle-power step of the partition on, ``make ci`` ran beside it in a second clean clone of the same
commit, and a DRC sample of the top with another seed.

Result
------

::

  SIGNOFF PASS sched_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rideau_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       30 of 30 items passed (sched_part), 31 of 31 (rideau_sched)
  pass  setup inside               inside a partition: +22.3 ps
  pass  setup top                  top only: +62.7 ps, gateway[2].port_logic.credit_count[6]$_DFF_P_/QN -> clockgate$_826/ENA
  pass  hold inside                inside a partition: +14.4 ps
  pass  hold top                   top only: +3.1 ps, cls_data[78] -> ingress.skid_entry[1][61]$_DFFE_PP_/D
  flat timing: all passed
  whole design as placed 285,202 cells (258,439 without taps and end caps), against about 226,000 in the specification (1.26 times)
  PASS  view_corner_order          every pin faster at TT than at SS and at FF than at TT, FF at most 0.57 of SS (scan_out[0])
  SCAN PASS sched_part: 8 chains of 646 to 647 flops, 5173 flops, 1159 shift cycles, 53 s
  SCAN PASS rideau_sched: 16 chains of 64 to 5176 flops, 51500 flops, 5688 shift cycles, 82 s
  XCHECK PASS no unknown: 191 control outputs over 5793 cycles after reset, 600 descriptors in and 600 out
  IDLE POWER PASS sched_part: idle 0.210 mW of full load 9.620 mW is 2.18% (limit 15%), 199 s
  IDLE POWER PASS rideau_sched: idle 5.664 mW of full load 88.205 mW is 6.42% (limit 15%), 1401 s
  pass  rideau_sched_flat.v link           258479 cell instances, 0 without a timing view
  pass  cell sched_part: merged, 330359 shapes and 433891 cell placements, as in build/handoff/sched_part/sched_part.gds
  15 passed, 0 failed
  make: handoff and its read-back passed, 57 s

Both reports carry ``"release": true``. Every figure of both reports equals that of ``signoff-full-5`` except the
bench's run time (22.0 s in the partition's run and 25.4 s in the top's, against 17.6 s and 19.8 s). The DEF,
routed netlist and SPEF of both levels are the same, byte for byte, as those of ``signoff-full-5`` in the work
build, and every figure of the partition's report equals that of release 1.0 but the bench's run time. The
top's figures beside release 1.0 are in
``signoff-full-5``.

Beside the run, on the same layouts:

::

  make ci (.ci/run, empty HOME), clean clone of 9e5bf90: 6 passed, 0 failed, real 19m23s
  rideau_sched --only drc --seed 8: PASS  drc          3 of 3 items passed, 1886 s (309 other windows)
  make crosstalk-top (crosstalk-4, same layout): couplings x2/x0: setup at slow wns -28.4 ps, tns -164.3 ps,
                      10 endpoints below 0; hold at fast wns 0.6 ps

Not in this run: the draws of mutants other than sign-off's first, and any DRC window outside the two samples.
Crosstalk stays as ``crosstalk-4`` measured it.
