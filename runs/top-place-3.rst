top-place-3: the ACM inputs miss setup at the top
=================================================

What was run
------------

Synthesis and placement of the top (39,723 cells, 11,066 registers), with the partition as a block timed by the
views of ``part-place-2``, after the M8 and M9 strap spacing of the top grid was changed.

Result
------

::

  corner slow: setup wns -87.8 ps, tns -538.4 ps, hold wns 25.9 ps
  corner fast: setup wns 198.0 ps, tns 0.0 ps, hold wns 10.2 ps
     -87.8 ps   18 stages  acm_valid -> configuration.modcod_beam[4]$_DFFE_PP_/D
     -87.0 ps   10 stages  acm_beam[2] -> configuration.modcod_beam[2]$_DFFE_PP_/D
     -64.9 ps   18 stages  acm_valid -> configuration.modcod_beam[3]$_DFFE_PP_/D
     -24.6 ps   26 stages  gateway[2].port_logic.credit_count[0]$_DFF_P_/QN -> allocator.grant_gateway[10]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - Setup WNS / TNS, SS
     - +16.9 / 0 ps
     - -87.8 / -538.4 ps
   * - Hold WNS, FF
     - +9.9 ps
     - +10.2 ps

Diagnosis
---------

The ACM pins are on the north edge, as specified, and their first flops sit in the configuration block at
mid-height of the spine, with logic in front of them. The input budget leaves 1,111 - 445 - 30 = 636 ps for that
distance and the logic, so the margin depends on the placement draw: ``acm_valid -> configuration.modcod_write``
had +31.8 ps in ``top-place-2`` and -48.3 ps here. In ``top-place-2`` the worst path was the APB read data in the
core domain (``registers.acknowledge -> registers.response_read_data[4]``, +16.9 ps), which is timed against the
crossing bound.

Fix
---

A register stage for ``acm_*`` in the north end cap, ahead of any logic, and registers for the held APB address
and data in the core domain. Both are RTL changes of the top, with the spine FIFO depth, and were rerun in
``top-place-4``.
