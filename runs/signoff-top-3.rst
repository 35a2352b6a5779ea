signoff-top-3: the top's whole sign-off after the register file's grid fix
==========================================================================

What was run
------------

The top of ``top-route-3``, routed around the partition of ``final-4`` (signed off in ``signoff-part-4``), through
the whole sign-off in both modes with ``--record``. It took 54 minutes, 33 of them DRC.

Result
------

::

  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: acm_valid
  FAIL  drc          fail pending/rule/M4.W.3: nothing fails under the pending row rideau_sched:drc:rule/M4.W.3: remove the row
  SIGNOFF FAIL rideau_sched (not signed off): 27 passed; failed: drc, electrical

The register file's grid fix cleared M4.W.3: DRC found nothing beyond the rules that stock blocks break, and the
row was taken off the pending list. One item is left. Placement gave every input a buffer, and the router's later
repair took out the one behind ``acm_valid``, which now meets an AND2 and its input flop directly. In
``top-route-2`` a repair buffer happened to stand there. A probe of the top with the repair told to keep port
buffers still replaced that one with an inverter, so the fix needs a buffer put back after repair, by an ECO stage
on the routed top; it is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-2
     - signoff-top-3
   * - Setup slack, SS (func / shift)
     - +126.6 ps / +834 ps
     - +109.1 ps / +837 ps
   * - Hold slack, FF
     - +13.8 ps
     - +8.7 ps
   * - Static drop at the bumps
     - 2.05%
     - 2.05% (14.4 mV)
   * - Power on the workload (TT)
     - 277.5 mW
     - 277.9 mW
   * - Clock latency, skew, slew (TT)
     - 415 ps, 26.1 ps, 42.0 ps
     - 414 ps, 26.8 ps, 37.4 ps
   * - Cells at synthesis, all levels
     - 37,617, 241,830
     - 36,703, 240,918
   * - DRC rules beyond a stock block's
     - M4.W.3 (568)
     - none
