top-place-7: partition views from the routed partition
======================================================

What was run
------------

The partition views were written again from the routed database of ``route-2``, with the clock propagated and the
wires extracted, one corner a session. Until now they came from the placement with ideal clocks, so their clock
tree delays were zero and the top's tree had nothing to balance against. The views now give:

.. list-table::
   :header-rows: 1

   * - Corner
     - min_clock_tree_path
     - max_clock_tree_path
   * - slow
     - 152 to 205 ps
     - 199 to 253 ps
   * - typical
     - 111 to 155 ps
     - 146 to 189 ps
   * - fast
     - 88 to 122 ps
     - 117 to 151 ps

The ranges are over the tables' input slews. ``make part-views`` now reads the routed partition by default. The
top was then synthesized and placed again on 0b6518a, since the views are inputs of its synthesis.

Result
------

::

  corner slow: setup wns 64.4 ps, tns 0.0 ps, hold wns 28.1 ps
  corner fast: setup wns 326.2 ps, tns 0.0 ps, hold wns 11.2 ps
      64.4 ps   23 stages  configuration.operand_value[0]$_DFFE_PP_/QN -> configuration.multiplier.product_3[19]$_DFFE_PP_/D
     107.5 ps   24 stages  configuration.multiplier.low_product[8]$_DFFE_PP_/QN -> configuration.multiplier.capacity[19]$_DFFE_PP_/D
     114.1 ps   22 stages  gateway[1].port_logic.credit_count[7]$_DFF_P_/QN -> allocator.partition_mask[27]$_DFFE_PP_/D

With ideal clocks the timer takes the partition's own tree off its clock pin (``clock network delay (ideal)
-199.3`` at ``slice[0].scheduler/clk``), so the partition's outputs leave at about the same time as with the old
views (``deq_valid`` at 140.0 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-6
     - top-place-7
   * - Top cells after synthesis
     - 37,448
     - 36,894
   * - Setup WNS / TNS, SS
     - +28.8 / 0 ps
     - +64.4 / 0 ps
   * - Worst ``deq_valid`` path
     - +296.9 ps
     - +216.2 ps (slice[1])
   * - Hold WNS, SS / FF
     - +20.7 / +9.5 ps
     - +28.1 / +11.2 ps
   * - Design area
     - 115218 um2
     - 115182 um2
   * - Placed cells with taps
     - 51,403
     - 50,915 (SLVT 0.3%)

Unchecked
---------

The views come from the route of ``route-2``, and the partition was not rebuilt. No sign-off extraction or flat
timing has read them.
