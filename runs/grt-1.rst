grt-1: overflow on M6 over the east bank column
===============================================

What was run
------------

Global routing of ``cts-1`` at 8 threads with the platform's layer adjustment of 0.25 on M2 to M6, then the
flow's own repair on the global routes: design rules, setup with the delay cells barred, hold with them free,
and an incremental route of what moved.

Result
------

::

  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
  M6              218244         52379           24.00%             1 /  0 /  8
  [INFO GRT-9011] Tightest area (55.9, 74.1) (58.1, 76.4) um: 103% of what detailed routing can fill
  global route: hold repair added 164 cells
  global route, after repair, slow: setup wns 24.5 ps, tns 0.0 ps, hold wns 22.1 ps
  global route, after repair, fast: setup wns 253.6 ps, tns 0.0 ps, hold wns 10.4 ps

After repair, 7 edges were still over their adjusted capacity, most of them on M6 at x 36 to 39 um and y 63 um,
at the east edge of the second bank column.

Diagnosis and fix
-----------------

The SRAMs block M1 to M4, so every wire that crosses the bank columns runs on M5 or M6, which also carry the
grid's straps. These layers have little pin access to reserve room for. A global-route hook now sets the
adjustment to 0.15 on M5 and M6 and keeps 0.25 on M2 to M4 (``grt-2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-1
     - grt-2
   * - Edges over adjusted capacity (final route)
     - 8, then 7 after repair
     - 0
   * - Tightest area
     - 103%
     - 107%, 0.2% of the die above 100%
   * - Setup WNS / TNS, SS
     - +24.5 / 0 ps
     - +23.7 / 0 ps
   * - Hold WNS, SS / FF
     - +22.1 / +10.4 ps
     - +22.7 / +10.2 ps
   * - Hold cells added at global route
     - 164
     - 149

With no overflow and timing met, detailed routing followed in ``route-1``.
