signoff-top-2: the top's whole sign-off
=======================================

What was run
------------

The top of ``top-route-2`` (on the partition of ``final-3``, which had passed its own whole run), through the whole
sign-off in both modes with ``--record``, in 68 minutes, of which 58 were DRC. A first whole run on ``top-route-1``
(``signoff-top-1``) was stopped during its DRC once the second hardening was ready. Before it was stopped it had
failed two checks, both mended for this run by listing what the specification allows:

::

  FAIL  structure    fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": cls_data[0], ...
  FAIL  crossings    fail unlisted/func: 62 crossings with no [[crossing]] entry: apb.request (pclk) to registers.request_sync.first_stage (clk), ...

The unread inputs are the classifier word's 17 reserved bits, ``paddr[1:0]`` and ``pwdata[31:16]``, now stated in
the interface note. The crossings are the APB handshake: the request and acknowledge as synchronizers, the
address, direction and write data, and the read data and error flag, as data qualified by them.

Result
------

Twenty-eight checks passed, among them slack in both modes at three corners, clocks, IR drop at the 90 bumps a
rail, LVS, the levels check against the partition's run, coverage and mutants. One failed::

  FAIL  drc          fail rule/M4.W.3: 568 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                     at (175.68, 263.38) in rideau_sched, (175.90, 263.38) in rideau_sched, (176.76, 263.38) ... ; stock blocks have none
                     note: the deck ran on 309 of the die's 1541 windows

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-2
   * - Setup slack, SS (func / shift)
     - +126.6 ps / +834 ps
   * - Hold slack, FF
     - +13.8 ps
   * - Static drop at the bumps (top's share 2.7%)
     - 2.05% (14.4 mV), with each partition's own run's power
   * - Power on the workload (TT), partitions included
     - 277.5 mW
   * - Clock latency, skew, slew (TT)
     - 415 ps, 26.1 ps, 42.0 ps
   * - Cells at synthesis, placed, all levels
     - 37,617, 45,120, 241,830
   * - Coverage (lines, branches)
     - 100%, 99.8%
   * - Mutants (all, control)
     - 27 of 30, 19 of 20

Diagnosis
---------

The markers lie in rows 1.08 um apart along the register file of each partition copy. There the M5 straps of the
register file's macro grid are 0.216 um wide (``final-3``), and the grid generator joins them to the file's M4
supply bars by two-cut V4 arrays whose M4 enclosure is 0.096 um tall, four times M4's minimum width. The straps of
0.12 um over the banks get single-row arrays and break nothing. The partition's own run drew 36 of its 150 DRC
windows, none of them over the register file, so it passed. The fix is to go back to 0.12 um straps over the
register file and place them 0.54 um apart, which keeps the vias that the wider straps were meant to add. It is
listed in ``signoff/pending`` until the next hardening of both levels is signed off.
