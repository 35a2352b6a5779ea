crosstalk-2: the long nets of the failing paths spaced
======================================================

What was run
------------

The top from global routing to GDS around the partition of ``final-4`` (``make final-top``, 4 threads), after
``crosstalk-1`` found 56 endpoints that miss setup at SS when every data net's coupling is doubled. The top's new
hook before global routing, which reads the router's settings first, times the placed wires at 1.65 times their
capacitance (the factor of 2 on the 65% that couples) and gives each net of 20 um or more on a path that then
misses setup twice the width and spacing. The partition's stages did not run, its results are the same byte for
byte, and its views, which make wrote again, are the same byte for byte too. Sign-off's slack, electrical and
routing steps ran on the new layout (``--only slack,electrical,routing``), and ``make crosstalk-top`` measured
it with that run's parasitics.

Result
------

::

  global route: 154 endpoints miss setup with wires at 1.65 times their capacitance, 107 of their nets spaced
  global route, after repair, slow: setup wns 55.9 ps, tns 0.0 ps, hold wns 42.3 ps
  global route, after repair, fast: setup wns 285.4 ps, tns 0.0 ps, hold wns 25.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  couplings x1/x1: setup at slow wns 67.0 ps, tns 0.0 ps, 0 endpoints below 0; hold at fast wns 15.1 ps
  couplings x2/x0: setup at slow wns -163.5 ps, tns -1311.8 ps, 34 endpoints below 0; hold at fast wns -0.8 ps
  PASS  electrical   13 of 13 items passed, 183 s
  PASS  slack        42 of 42 items passed, 184 s
  PASS  routing      6 of 6 items passed, 687 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=5.3874e+05 period_ns=1.111 setup_slack_ns=0.0675 hold_slack_ns=0.015124

.. list-table::
   :header-rows: 1

   * - Figure
     - crosstalk-1 (top-route-5)
     - crosstalk-2
   * - Setup WNS, SS, couplings as extracted
     - +42.1 ps
     - +67.0 ps (sign-off +67.5 ps)
   * - Hold WNS, FF, couplings as extracted
     - +15.2 ps
     - +15.1 ps
   * - Setup WNS, SS, data couplings doubled
     - -152.9 ps
     - -163.5 ps
   * - Setup TNS, SS, data couplings doubled
     - -3,173 ps
     - -1,312 ps
   * - Endpoints below 0, data couplings doubled
     - 56
     - 34
   * - Hold WNS, FF, data couplings taken out
     - +0.6 ps
     - -0.8 ps
   * - Standard cells with taps
     - 44,854
     - 44,994
   * - Signal wire over the partitions
     - 35 um
     - 320 um (285 um of M7)
   * - Pairs sharing 50 um or more on neighbouring tracks
     - 48
     - 58
   * - Router violations
     - 0
     - 0

The spacing took 22 endpoints out of the doubled-coupling failures and more than halved their total, and the
setup slack as extracted rose by 25 ps. It did not close the criterion. The worst path, from
``configuration.lookup_index[4]`` to ``configuration.operand_value[4]``, is new at -163.5 ps, because the hook
picks nets from estimated wires, and the repair after global routing adds buffered nets that it never sees. Hold
with the couplings taken out moved from +0.6 to -0.8 ps, which is within the bound's own pessimism but is a miss
of it. Sign-off's routing step held the 107 spaced nets to the LEF's spacing, not to their rule's, so it does
not confirm their spacing. The layout has not passed the whole sign-off: only the slack, electrical and routing
steps ran.

What is left: picking the nets from the extracted couplings of a first route (or after the repair that follows
global routing), stronger drivers in place of the BUFx2 on the worst paths, and a hold margin for the coupling.
