signoff-part-4: the partition signed off again after the register file's grid fix
=================================================================================

What was run
------------

The partition of ``final-4``: as ``final-3``, but with the register file's M5 straps back to 0.12 um and placed
0.54 um apart, since the 0.216 um straps of ``final-3`` broke rule M4.W.3 in the top's DRC (``signoff-top-2``).
The flow reran from the power grid (about 6 minutes), the views were written one corner a session, and the whole
sign-off ran in both modes with ``--record`` (22 minutes).

Result
------

::

  SIGNOFF PASS sched_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-3
     - signoff-part-4
   * - Setup slack, SS (func / shift)
     - +55.9 ps / +2,789 ps
     - +29.8 ps / +2,791 ps
   * - Hold slack, FF
     - +12.1 ps
     - +13.3 ps
   * - Worst static drop
     - 1.42 mV (0.203%)
     - 1.53 mV (0.219%)
   * - Clock latency, skew, slew (TT)
     - 191 ps, 13.3 ps, 42.5 ps
     - 181 ps, 12.2 ps, 40.1 ps
   * - Port skew
     - 6.5 ps
     - 5.5 ps
   * - Cells placed, utilization
     - 27,857, 57.1%
     - 27,564, 56.9%

The register file's V4 arrays are now the single-row ones that the banks have. The setup slack moved by 26 ps
with the new placement: the worst path is now the shaper's credit difference of beam 0
(``beams[0].shaper.difference[0]`` to ``difference[24]``), and it stays positive. Sign-off's DRC draws a sample of
the windows at each level, so a fault inside the partition can first show in the top's run, which samples all
eight copies.
