crosstalk-1: the top's exposure to crosstalk
============================================

What was run
------------

``make crosstalk-top`` on the routed top of ``top-route-5``, which ``signoff-full-3`` rebuilt byte for byte, with
the parasitics that sign-off extracted from it (one SPEF serves the slow and the fast corner). It measures the
top's signal wire length by layer and region from the DEF, with the partitions' outlines from their placement,
the runs of two nets on neighbouring tracks (same layer, centre lines less than two track pitches apart,
overlapping extents), the coupling of each of the 30 longest pairs from the SPEF, and the driver and worst slacks
of each of their nets. The timer then takes every data net's coupling twice at the slow corner and not at all
at the fast one, the Miller factors of 2 and 0, with the clock nets as extracted.

Given a DEF with one garbled word in a wire, the measuring script stops with ``PARALLEL RUNS FAIL: net _00001_
near line 256612: cannot read 'GARBLED'`` and exit 1. Given a parasitics folder that does not exist, the target
stops with ``FAIL  missing input`` and exit 2.

Result
------

::

  parallel runs: 144466 net pairs, 199422.8 um side by side
  signal nets of at least 20 um: 6932, 402624.5 um, capacitance 0.1756 fF/um, of it coupled 0.1145 fF/um (0.65)
  couplings x1/x1: setup at slow wns 42.1 ps, tns 0.0 ps, 0 endpoints below 0; hold at fast wns 15.2 ps
  couplings x2/x0: setup at slow wns -152.9 ps, tns -3172.9 ps, 56 endpoints below 0; hold at fast wns 0.6 ps
  couplings x2/x0 with the clock nets: setup at slow wns -163.8 ps, tns -3464.2 ps, 55 endpoints below 0; hold at fast wns 1.9 ps

Of the top's 516,511 um of signal wire, 442,312 um lie in the spine, 37,486 um in the channels, 33,363 um in the
end caps, 3,316 um in the margin and 35 um over the partitions, all of it M4 at their pins. No top wire runs
over a partition on M7. The plan's section Crosstalk at the top gives the table by layer.

The ten longest runs, with the setup slack at SS and the hold slack at FF of each net, as extracted and then with
the couplings doubled for setup and taken out for hold:

.. list-table::
   :header-rows: 1

   * - Nets
     - Run
     - Coupling
     - Drivers
     - Setup, SS (x1 / x2)
     - Hold, FF (x1 / x0)
   * - ``pwdata[11]``, ``pwdata[13]``
     - 90.2 um, M6
     - 11.07 fF
     - ports
     - 6,795 / 6,748 ps; 6,789 / 6,737 ps
     - 32.0 / 8.6 ps; 35.1 / 9.7 ps
   * - ``prdata[30]``, ``pwdata[15]``
     - 75.9 um, M6
     - 9.54 fF
     - BUFx2, port
     - 6,737 / 6,690 ps; 6,785 / 6,726 ps
     - 83.7 / 65.0 ps; 37.5 / 7.1 ps
   * - ``prdata[20]``, ``pwdata[3]``
     - 73.0 um, M6
     - 8.89 fF
     - BUFx2, port
     - 6,701 / 6,650 ps; 6,793 / 6,735 ps
     - 86.9 / 67.7 ps; 33.8 / 3.4 ps
   * - ``net3334``, ``net7737``
     - 66.6 um, M7
     - 7.98 fF
     - BUFx3, BUFx3
     - 606 / 519 ps; 542 / 459 ps
     - 103.1 / 64.1 ps; 100.1 / 68.3 ps
   * - ``net5178``, ``net7835``
     - 63.0 um, M7
     - 7.54 fF
     - BUFx3, BUFx3
     - 517 / 434 ps; 503 / 441 ps
     - 169.0 / 136.3 ps; 109.9 / 83.3 ps
   * - ``net3265``, ``net3272``
     - 62.7 um, M7
     - 7.46 fF
     - BUFx3, BUFx3
     - 602 / 508 ps; 513 / 403 ps
     - 103.2 / 62.2 ps; 90.2 / 61.5 ps
   * - ``net7748``, ``net7751``
     - 62.3 um, M7
     - 7.45 fF
     - BUFx3, BUFx3
     - 541 / 435 ps; 533 / 439 ps
     - 100.8 / 60.2 ps; 87.4 / 66.0 ps
   * - ``net2203``, ``net2225``
     - 61.6 um, M5 and M7
     - 7.27 fF
     - BUFx3, BUFx4
     - 469 / 250 ps; 427 / 188 ps
     - 189.2 / 79.2 ps; 221.6 / 90.3 ps
   * - ``net3511``, ``net3536``
     - 60.0 um, M7
     - 7.19 fF
     - BUFx3, BUFx3
     - 520 / 418 ps; 546 / 450 ps
     - 109.4 / 77.6 ps; 105.8 / 71.9 ps
   * - ``net3229``, ``net7718``
     - 59.9 um, M5
     - 6.67 fF
     - BUFx3, BUFx3
     - 534 / 437 ps; 528 / 423 ps
     - 98.4 / 69.7 ps; 87.8 / 58.7 ps

Of the 144,466 pairs, 3,890 share 10 um or more, 972 share 20 um, 48 share 50 um and none 100 um. All nets of the
30 longest runs keep at least 159 ps of setup and 3.4 ps of hold with the doubled or removed couplings.

Threshold and decision
----------------------

The derivation is in the plan's section Crosstalk at the top. A net needs a fix when its path's slack at SS is
below the delay that a Miller factor of 2 on its coupling adds, about 4.9 ps a fF behind the BUFx2 drivers of
the worst path, or 10 ps for 20 um of wire. The timer, with all data nets' couplings doubled, finds 56 endpoints
below 0 (WNS -152.9 ps), in the register read multiplexer, the configuration lookup and the grant ports of
pair 0. Hold at FF with the couplings taken out stays at +0.6 ps and needs no fix, and neither do the longest
runs. A glitch on a quiet net can reach 68% of the supply by charge sharing on a long wire, but it is captured
on its own only on a clock net, which has twice the spacing, or on a reset into a synchronizer, whose nets are
under 0.2 fF. The run ``crosstalk-2`` spaces the long nets of the failing paths.

Not analysed
------------

- Coupling between top wires and the partitions' own wires: the top's extraction sees the partitions as
  abstracts. No top wire runs over a partition in this layout, so only the top's M4 pin stubs at the partition
  edges face partition wires.
- Coupling inside the partitions, which their own extraction grounds like the top's.
- Timing windows: the factors of 2 and 0 assume that every neighbour switches against or with the net in the
  same instant, which bounds the effect from above.
- The glitch on ``presetn`` (share 0.35, 0.22 V against 0.19 V), which depends on its external driver, and the
  holding resistance of the drivers, which sets the glitch on long data nets.
- Crosstalk on the clock tree itself: clock nets keep their extracted couplings in the analysis.
