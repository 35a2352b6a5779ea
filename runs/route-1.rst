route-1: the partition routed
=============================

What was run
------------

Detailed routing of ``grt-2`` at 8 threads, then the timing report with extracted parasitics at both corners.

Result
------

The router's violations fell in each pass and were cleared in the fifth::

  [INFO DRT-0199]   Number of violations = 4118.
  [INFO DRT-0199]   Number of violations = 894.
  [INFO DRT-0199]   Number of violations = 238.
  [INFO DRT-0199]   Number of violations = 57.
  [INFO DRT-0199]   Number of violations = 21.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Timing with extracted wires::

  corner slow: setup wns 29.5 ps, tns 0.0 ps, hold wns 19.7 ps
  corner fast: setup wns 253.5 ps, tns 0.0 ps, hold wns 8.8 ps
      29.5 ps   20 stages  beams[7].selector.tag[161]$_SDFFE_PP0P_/QN -> beams[7].selector.pair_upper_seen[2]$_DFF_P_/D
      33.0 ps   19 stages  beams[0].selector.tag[97]$_SDFFE_PP0P_/QN -> beams[0].selector.pair_upper_seen[1]$_DFF_P_/D
      57.3 ps   27 stages  engine.data_queue[4]$_DFF_P_/QN -> engine.pool.cache[1][8]$_DFFE_PP_/D
  corner fast: hold at the SRAM inputs 25.3 ps, engine.banks.slice[2].memory.macro/wd_in[37]
  hold cells: 421 in all, 173 in front of 438 SRAM inputs, at most 3 on one input

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-2 (global routes)
     - route-1 (extracted)
   * - Setup WNS / TNS, SS
     - +23.7 / 0 ps
     - +29.5 / 0 ps
   * - Hold WNS, SS / FF
     - +22.7 / +10.2 ps
     - +19.7 / +8.8 ps
   * - Router violations
     -
     - 0
   * - Design area
     - 7698 um2
     - 7707 um2

Diagnosis
---------

The min-tag compare of the selector is now the worst path, ahead of the finish-tag product, and both loops
close with about 30 ps to spare at SS. Hold at FF lost 1.4 ps against the global routes and keeps 8.8 ps, under
the 10 ps margin of the repair. Hold cells are 421 in all, 173 of them in front of the SRAM inputs, far below the
2,000 of the plan.

Unchecked
---------

No fill, GDS, sign-off extraction, DRC deck, LVS, IR drop or power. The shift mode, clock slew at the typical
corner and port skew were not reported. The kit's notes give hold 4 to 6 ps worse inside a block under flat
timing than alone, which would leave 3 to 5 ps here.
