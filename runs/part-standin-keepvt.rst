part-standin-keepvt: thresholds kept through layout
===================================================

What was run
------------

The placement of ``part-standin-1`` again, with ``set_opt_config -keep_sizing_vt 1`` in the placement hooks, so
that repair keeps each cell's threshold.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-standin-1
     - part-standin-keepvt
   * - Worst slack at global placement (GPL-0106)
     - +13.3 ps
     - -108.8 ps
   * - Design area
     - 8003 um2
     - 8048 um2

Diagnosis and fix
-----------------

With the thresholds held, repair has only sizing and buffering left, and global placement ends 122 ps worse.
The setting was not kept. The share stays bounded by the floorplan check instead, and the real partition came
out at 4.9% SLVT without it.

Unchecked
---------

The log of this run has no SLVT count and no timing after detailed placement, so its share is not known.
