part-place-2: the partition placed, timing before the clock tree
================================================================

What was run
------------

Synthesis of the partition RTL (27,563 cells, 5,493 registers, 6,986 um2 of Liberty area), floorplan, macro
and pin placement, taps, power grid and placement, then the floorplan check and the timing report at both
corners with ideal clocks.

Result
------

::

  corner slow: setup wns 32.5 ps, tns 0.0 ps, hold wns -7.8 ps
  corner fast: setup wns 252.3 ps, tns 0.0 ps, hold wns -9.5 ps
      32.5 ps   24 stages  finish.length_value[1]$_DFF_P_/QN -> finish.product_low[19]$_DFF_P_/D
      58.1 ps   19 stages  beams[0].selector.tag[97]$_SDFFE_PP0P_/QN -> beams[0].selector.pair_upper_seen[1]$_DFF_P_/D
      78.4 ps   26 stages  configuration.capacity[20]$_SDFFE_PP0P_/QN -> beams[1].shaper.difference[17]$_SDFFE_PP0P_/D
  pass  slvt_share             4.9% SLVT of 31729 cells (LVT 6919, RVT 23252)
  floorplan check: all passed

Diagnosis
---------

Both critical loops of the plan, the length times weight product of the finish-tag stage and the min-tag
compare, lead the list with under 60 ps to spare before the clock tree, so the RTL keeps them as they are.
Hold misses by up to 9.5 ps at FF with ideal clocks, which the tree and hold repair must cover.

Decision
--------

The outline and the placement settings were kept, and the partition's views for the top were written from this
placement. The clock tree and routing followed in ``cts-1``.
