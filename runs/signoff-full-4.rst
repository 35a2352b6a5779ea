signoff-full-4: release 1.0
===========================

What was run
------------

``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release`` and then ``make THREADS=8``, one after the other, in a
fresh clone of commit 2f31c33 with an empty ``build/``. Beside ``signoff-full-3`` it has the top's two fixes
against coupling (runs ``crosstalk-2`` and ``crosstalk-3``), the bench of ``review-6``, the outline goals of both
levels, the count of placed cells by class and the hand-off with its read-back, which is now the last step of
``make signoff`` and the whole of ``make``. The RTL, the partition's flow and the constraints are those of
``signoff-full-3``. ``make signoff`` passed all 15 of its steps in 2 hours 32 minutes, and ``make`` took
1 minute:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Both levels to GDS, views and the bump map's comparison
     - 6
   * - Sign-off of ``sched_part``
     - 16
   * - Sign-off of ``rideau_sched`` (DRC 42)
     - 42
   * - Flat timing, SS and FF side by side
     - 7
   * - SLVT share, cell classes, view corners, floorplan figures, scan shift, four-state run
     - 4
   * - Idle power of partition 0
     - 21
   * - Idle power of the whole design
     - 54
   * - Hand-off and its read-back
     - 2
   * - ``make``
     - 1

From the idle-power step of the partition on, ``make ci`` ran beside it in a second clean clone of the same
commit, and then a DRC sample of the top with another seed and the crosstalk measurement on the same layout.

Result
------

::

  SIGNOFF PASS sched_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rideau_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  sched_part report, goals:    die_area_um2 pass 13526 (at most 13526)
  rideau_sched report, goals:  die_area_um2 pass 1.4935e+05 (at most 1.4936e+05)
  pass  setup inside               inside a partition: +22.3 ps
  pass  setup top                  top only: +77.0 ps
  pass  hold inside                inside a partition: +14.4 ps
  pass  hold top                   top only: +15.3 ps, cls_data[66] -> ingress.skid_entry[0][49]$_DFFE_PP_/D
  flat timing: all passed
  SLVT share: all passed, limit 25.0%
  whole design as placed 285,351 cells (258,588 without taps and end caps), against about 226,000 (1.26 times)
  PASS  view_corner_order          every pin faster at TT than at SS and at FF than at TT, FF at most 0.57 of SS
  SCAN PASS sched_part: 8 chains of 646 to 647 flops, 5173 flops, 1159 shift cycles, 91 s
  SCAN PASS rideau_sched: 16 chains of 64 to 5176 flops, 51494 flops, 5688 shift cycles, 111 s
  XCHECK PASS no unknown: 191 control outputs over 5793 cycles after reset, 600 descriptors in and 600 out
  IDLE POWER PASS sched_part: idle 0.210 mW of full load 9.620 mW is 2.18% (limit 15%), 171 s
  IDLE POWER PASS rideau_sched: idle 5.588 mW of full load 87.744 mW is 6.37% (limit 15%), 1737 s
  pass  rideau_sched_flat.v link           258628 cell instances, 0 without a timing view
  pass  cell sched_part: merged, 330359 shapes and 433891 cell placements, as in build/handoff/sched_part/sched_part.gds
  15 passed, 0 failed
  make: handoff and its read-back passed, 1 min 13 s

Both reports carry ``"release": true``. The partition's synthesized netlist, routed database and views are the
same, byte for byte, as those of ``final-4``, so its figures are those of ``signoff-full-3``. The top's are those
of ``crosstalk-3``, byte for byte, whose route hooks this run was the first to take through the whole of sign-off
and flat timing.

Figures of the top beside ``signoff-full-3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-full-3``
     - ``signoff-full-4``
   * - Setup at SS, extracted
     - +42.4 ps
     - +84.7 ps
   * - Hold at FF, extracted
     - +15.2 ps
     - +15.5 ps
   * - Flat setup, top only / into the partitions / out of them
     - +34.9 / +158.3 / +287.0 ps
     - +77.0 / +301.6 / +242.8 ps
   * - Flat hold, top only / into the partitions / out of them
     - +5.4 / +77.5 / +36.2 ps
     - +15.3 / +77.4 / +34.8 ps
   * - Cells as placed
     - 44,854
     - 44,983
   * - Wire length
     - 537,468 um
     - 538,580 um
   * - Static IR drop, worst rail
     - 2.05%
     - 2.05%
   * - Idle power of the whole design
     - 6.37%
     - 6.37%

The flat setup into the partitions rose because the repair at the worst-case coupling resized the drivers on the
grant chain of pair 0, and the top's least hold is no longer at ``scan_in[9]`` but at ``cls_data[66]``.

Beside the run, on the same layouts:

::

  make ci (.ci/run, empty HOME), clean clone of 2f31c33: 6 passed, 0 failed, real 18m3s
  rideau_sched --only drc --seed 8: PASS  drc  3 of 3 items passed, 1980 s (309 other windows)
  make crosstalk-top: couplings x2/x0: setup at slow wns -26.3 ps, tns -165.3 ps, 10 endpoints below 0;
                      hold at fast wns 0.5 ps

Not in this run: the draws of mutants other than sign-off's first (``review-6`` ran the top's second, fifth and
sixth draws with this bench), the partition's view corners beyond the own check, and any DRC window outside the
two samples. Crosstalk stays as ``crosstalk-3`` measured it.
