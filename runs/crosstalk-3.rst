crosstalk-3: setup repaired at the worst-case coupling
======================================================

Cause
-----

We read the 34 endpoints of ``crosstalk-2`` that miss setup at SS with every data net's coupling doubled. As
extracted, each of their paths meets setup with 77 to 251 ps, and doubling the couplings costs it 165 to 291
ps. So they are not long paths with little slack. The loss sits in two to four stages a path, on wires of 15 to
43 fF and 40 to 115 um, mostly M5 and M7, behind weak drivers. Of the four stages that lose most on each path,
122 of 136 are driven by x1 to x3 cells, most often BUFx2, BUFx3, AND5x1, SDFHx1 and OR2x2, whose slews reach 200
to 300 ps with the doubled coupling. The nets that recur:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Wire
     - Load, couplings doubled
     - Added delay
     - Endpoints through it
   * - ``_14590_``
     - OR2x2
     - 84 um, M7 and M5
     - 25.3 fF (+9.0)
     - 46 ps
     - 11, configuration lookup
   * - ``_16936_``
     - INVx2
     - 97 um, M7
     - 42.7 fF (+17.4)
     - 70 ps
     - 7, register read multiplexer
   * - ``net1730``
     - BUFx4
     - 96 um, M3
     - 35.1 fF (+15.7)
     - 62 ps
     - 6, pair 0's grant to the clock gates
   * - ``net3734``
     - BUFx3
     - 105 um, M5
     - 41.3 fF (+17.7)
     - 65 ps
     - 1, pair 0's grant port
   * - ``_17456_``
     - INVx1
     - 84 um, M7
     - 26.2 fF (+9.6)
     - 53 ps
     - 1, worst path (-163.5 ps)

The added delay is the stage's cell and wire delay with the couplings doubled less the same as extracted. The
cause is weak drivers on long coupled wires. Only pair 0's grant chain, with BUFx4 repeaters about 95 um apart,
is also short of repeaters.

Fix
---

A top-only hook after global routing (``flow/rideau_sched/global_route_finish.tcl``) sets every layer's
capacitance to 1.65 times the platform's, the factor of 2 on the 65% that couples, estimates the parasitics
from the global routes, and runs ``repair_timing -setup`` on the paths that then fail. It sets the platform's RC
again and runs the flow's own repair (``flow/global_route_finish.tcl``), which the partition runs unchanged. The
spacing of ``crosstalk-2`` stays, since it halved the total of the misses.

A first version, ``crosstalk-3a``, let the repair size the whole design, as it does by default before detailed
routing. It resized 2,495 cells and met setup with the couplings doubled, but it also upsized the APB input
registers from SDFHx1 to SDFHx2, whose hold time is about 2.7 ps longer. Their hold at FF fell to +12.2 ps as extracted
and to -1.0 ps without the couplings. ``crosstalk-3`` adds ``-few_cells``, so that only the cells of failing paths
change: 117 were resized and the repair's own hold step added 77 cells. At the factor of 1.65 the global routes
went from a setup WNS of -187.4 ps to -14.9 ps, the worst of what was left a scan enable endpoint.

What was run
------------

The top from global routing to GDS around the partition of ``final-4`` (``make final-top``, 4 threads), once for
each version. The partition's stages did not run, and its results and views are the same byte for byte as before.
After the hook's comment changed, the top ran again from global routing and gave the same layout byte for byte.
Sign-off's slack, electrical and routing steps ran on each layout (``--only slack,electrical,routing``, into
``build/xtalk3a-signoff`` and ``build/xtalk3-signoff``), and ``make crosstalk-top`` measured each with that run's
parasitics (``build/crosstalk-3a``, ``build/crosstalk-3``).

Result
------

``crosstalk-3``::

  global route, wires at 1.65 times, before repair: setup wns -187.4 ps, tns -2704.0 ps
  global route, wires at 1.65 times, after repair: setup wns -14.9 ps, tns -95.2 ps, 77 cells added
  global route, after repair, slow: setup wns 62.7 ps, tns 0.0 ps, hold wns 50.1 ps
  global route, after repair, fast: setup wns 313.1 ps, tns 0.0 ps, hold wns 25.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  couplings x1/x1: setup at slow wns 84.4 ps, tns 0.0 ps, 0 endpoints below 0; hold at fast wns 15.5 ps
  couplings x2/x0: setup at slow wns -26.3 ps, tns -165.3 ps, 10 endpoints below 0; hold at fast wns 0.5 ps
  couplings x2/x0 with the clock nets: setup at slow wns -21.8 ps, tns -37.3 ps, 4 endpoints below 0; hold at fast wns 1.6 ps
  PASS  electrical   13 of 13 items passed, 220 s
  PASS  slack        42 of 42 items passed, 221 s
  PASS  routing      6 of 6 items passed, 764 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=5.3858e+05 period_ns=1.111 setup_slack_ns=0.084671 hold_slack_ns=0.01548

``crosstalk-3a``::

  couplings x1/x1: setup at slow wns 162.5 ps, tns 0.0 ps, 0 endpoints below 0; hold at fast wns 12.2 ps
  couplings x2/x0: setup at slow wns 59.1 ps, tns 0.0 ps, 0 endpoints below 0; hold at fast wns -1.0 ps
  PASS  electrical   13 of 13 items passed, 231 s
  PASS  slack        42 of 42 items passed, 232 s
  PASS  routing      6 of 6 items passed, 794 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=5.3876e+05 period_ns=1.111 setup_slack_ns=0.16171 hold_slack_ns=0.012242

.. list-table::
   :header-rows: 1

   * - Figure
     - crosstalk-1
     - crosstalk-2
     - crosstalk-3a
     - crosstalk-3
   * - Setup WNS, SS, couplings as extracted
     - +42.1 ps
     - +67.0 ps
     - +162.5 ps
     - +84.4 ps
   * - Hold WNS, FF, couplings as extracted
     - +15.2 ps
     - +15.1 ps
     - +12.2 ps
     - +15.5 ps
   * - Setup WNS, SS, data couplings doubled
     - -152.9 ps
     - -163.5 ps
     - +59.1 ps
     - -26.3 ps
   * - Setup TNS, SS, data couplings doubled
     - -3,173 ps
     - -1,312 ps
     - 0
     - -165 ps
   * - Endpoints below 0, data couplings doubled
     - 56
     - 34
     - 0
     - 10
   * - Hold WNS, FF, data couplings taken out
     - +0.6 ps
     - -0.8 ps
     - -1.0 ps
     - +0.5 ps
   * - Standard cells with taps
     - 44,854
     - 44,994
     - 45,543
     - 44,983
   * - Design area
     - 114,727 um2
     - 114,744 um2
     - 114,889 um2
     - 114,740 um2
   * - Signal wire over the partitions
     - 35 um
     - 320 um
     - 178 um
     - 320 um
   * - Pairs sharing 50 um or more on neighbouring tracks
     - 48
     - 58
     - 41
     - 51
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Decision
--------

We keep ``crosstalk-3`` as the top's layout. With the couplings doubled it misses setup at 10 endpoints by 26.3 ps
at worst, against 34 and 163.5 ps in ``crosstalk-2``, and the total falls from -1,312 to -165 ps. Its hold at FF
is +15.5 ps as extracted and +0.5 ps without the couplings, so neither is worse than in ``crosstalk-2``, and a
hold margin for the coupling is not called for. ``crosstalk-3a`` meets the setup bound in full, but its hold as
extracted, +12.2 ps, is below the 13 ps that the top keeps, and its bound without couplings is the worst of the
four. The cell count changes by -11 against ``crosstalk-2`` and by +129 against ``crosstalk-1``.

What stays open
---------------

- Ten endpoints miss setup with the couplings doubled. Seven run from pair 0's ``deq_valid`` through BUFx4 and
  BUFx2 repeaters on wires of 72 to 115 um to six clock gates and ``answer_valid``. Three of those four wires
  couple 73% to 84% of their capacitance, more than the 65% behind the factor of 1.65, and the global routes time
  the path more kindly than the extraction. To ``clockgate$_860`` the global routes of this run give +282.6 ps at
  the platform's RC and +87.2 ps at 1.65 times, and the extraction +247.5 ps as it is and -22.1 ps doubled. The other three are two
  configuration lookup paths (-26.3 and -10.9 ps) and one register read path (-8.7 ps).
- The spacing picks its nets from placement estimates, and sign-off's routing step checks the spaced nets against
  the LEF's spacing, not against their rule. We did not rebuild the layout without the spacing to see whether
  the repair alone would do.
- Only sign-off's slack, electrical and routing steps ran on this layout.
