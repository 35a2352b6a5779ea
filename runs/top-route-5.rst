top-route-5: clock gates for the top's registers
================================================

What was run
------------

The top from synthesis to GDS around the partition of ``final-4``, at 8 threads, twice. ``checks-4`` read the whole
design's idle share at 17.94%, against 15%, because none of the top's 10,114 registers had a clock gate: its
tables, pipeline stages and port registers hold their values through enables and took every clock edge while the
design idled.

- Synthesis now turns each group of top registers that share an enable into a clock gate (ICGx2). It found 979
  groups for 9,340 of the 10,114 bits, and the top fell from 36,711 to 22,631 cells at synthesis, since the
  enable multiplexers went into the gates. The partition's settings name no gate, and its synthesized netlist is
  the same bit for bit.
- Synthesis ties each gate's test enable low. A top hook after the floorplan moves the 979 test enables to
  ``scan_en``, so that shift mode clocks every register.
- The first route of this layout read setup +64.8 ps and hold +6.1 ps in the flow, and passed sign-off's timing
  groups (``--only timing``, setup +71.0 ps, hold +5.5 ps at FF). Flat timing then read the hold of
  ``scan_in[9]`` into the first flop of a top chain 3.0 ps short: that flop now sits behind a gate and is
  clocked later than the mean arrival that the port delays count from. The scan inputs now take a delay cell
  (HB2xp67) as their port buffer, and the top was built again from placement.

Result
------

::

  floorplan: 979 clock gate test enables on scan_en
  placement: 11 input ports given a buffer
  clock tree, after repair, fast: setup wns 300.4 ps, tns 0.0 ps, hold wns 12.7 ps
  global route, after repair, slow: setup wns 17.5 ps, tns 0.0 ps, hold wns 51.2 ps
  global route, after repair, fast: setup wns 320.8 ps, tns 0.0 ps, hold wns 25.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  finish: worst slack max 34.60 ps, hold 16.16 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - Cells at synthesis
     - 36,711
     - 22,631 (979 clock gates)
   * - Setup WNS, SS (extracted)
     - +114.8 ps
     - +34.6 ps
   * - Hold WNS, FF (flow)
     - +15.8 ps
     - +16.2 ps
   * - Standard cells with taps
     - 54,899
     - 44,854
   * - Standard-cell area
     - 7,314 um2
     - 6,521 um2
   * - Global routing edges over capacity after repair
     - 5
     - 3 (all with free tracks)
   * - Router violations
     - 0
     - 0

Setup lost 80 ps against ``top-route-4``. The worst path now runs inside the capacity multiplier
(``high_product`` to ``capacity``), whose registers sit behind gates. The flow's report of skew reads 292 ps, since it
takes the gates' clock pins as sinks (its worst pair ran from a register to ``clockgate$_471/CLK``); sign-off's
clock figures are in ``signoff-top-5``.
