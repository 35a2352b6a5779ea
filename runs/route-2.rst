route-2: the seven-class partition routed
=========================================

What was run
------------

The clock tree, global routing and detailed routing of the placement of ``ci-3`` (seven classes, the new
outline), in one make call at 8 threads, with the settings of ``cts-1``, ``grt-2`` and ``route-1``. The stages
saved their databases as they went (``cts-2``, ``grt-3``, ``route-2``). It took 52 s.

Result
------

::

  [INFO CTS-0901]  Latency 194.9 - 203.6 ps, skew 8.7 ps, largest slew at a register 56.1 ps, wire 6080 um
  clock tree: hold repair added 218 cells, 67 of them in front of SRAM inputs (at most 1 on one input)
  clock tree, after repair, slow: setup wns 33.7 ps, tns 0.0 ps, hold wns 22.0 ps
  clock tree, after repair, fast: setup wns 245.9 ps, tns 0.0 ps, hold wns 10.0 ps
  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  global route, after repair, slow: setup wns 24.7 ps, tns 0.0 ps, hold wns 26.8 ps
  global route, after repair, fast: setup wns 249.6 ps, tns 0.0 ps, hold wns 10.5 ps
  [INFO DRT-0199]   Number of violations = 3720.
  [INFO DRT-0199]   Number of violations = 0.
  corner slow: setup wns 30.4 ps, tns 0.0 ps, hold wns 26.3 ps
  corner fast: setup wns 255.9 ps, tns 0.0 ps, hold wns 6.5 ps
      30.4 ps   20 stages  beams[1].selector.tag[97]$_SDFFE_PP0P_/QN -> beams[1].selector.pair_upper_seen[1]$_DFF_P_/D
  corner fast: hold at the macro inputs 26.6 ps, engine.banks.slice[2].memory.macro/wd_in[1]
  hold cells: 435 in all, 147 in front of 438 macro inputs, at most 3 on one input

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (eight classes)
     - route-2 (seven classes)
   * - Setup WNS / TNS, SS
     - +29.5 / 0 ps
     - +30.4 / 0 ps
   * - Hold WNS, SS / FF
     - +19.7 / +8.8 ps
     - +26.3 / +6.5 ps
   * - Overflow at global route
     - 0
     - 2 edges over the adjusted capacity
   * - Router violations
     - 0
     - 0
   * - Hold cells, in all / at the SRAM inputs
     - 421 / 173
     - 435 / 147
   * - Design area
     - 7707 um2
     - 7398 um2
   * - Clock latency, skew
     - 208 to 216 ps, 7.9 ps
     - 195 to 204 ps, 8.7 ps

Diagnosis
---------

The selector's min-tag compare stays the worst path, with 30 ps to spare. Hold at FF lost 4 ps from the global
routes to extraction and keeps 6.5 ps, under the repair's margin of 10 ps, so flat timing at the top could take
it to zero.

What failed or was unchecked
----------------------------

Detailed routing was started in the same make call, so it began with two gcell edges over their adjusted
capacity, though with free tracks on all of them. The router cleared its violations in the fifth pass all the
same. Fill, GDS, sign-off extraction, DRC and LVS decks, IR drop, power, the shift mode, clock slew at the
typical corner and port skew were not run.
