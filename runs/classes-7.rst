classes-7: partition size against the number of class queues
============================================================

What was run
------------

Synthesis of the partition alone with ``NUM_CLASSES`` set to 6 (``classes-6``) and to 7 (``classes-7``) by a
parameter of the top module, in scratch runs of the flow's synthesis script with the RTL unchanged. The run at 8
is the synthesis of ``ci-1``.

Result
------

.. list-table::
   :header-rows: 1

   * - NUM_CLASSES
     - Cells
     - Registers
     - Liberty area (um2)
     - Cells against 26,000
   * - 6
     - 23,897
     - 4,853
     - 6,449.2
     - -2,103
   * - 7
     - 25,543
     - 5,173
     - 6,705.9
     - -457
   * - 8
     - 27,563
     - 5,493
     - 6,986.0
     - +1,563

Each class removed saves about 1,800 cells and 320 registers. Synthesis met the clock by its own estimate in
all three (0, 2 and 1 ps to spare).

Decision
--------

Seven classes come nearest the estimate of 26,000 cells. The choice between 7 and the planned 8 is open. The
outline was set from the synthesis at 8, so at 7 it would start near 50% and has to shrink to keep the 52%
starting utilization that the floorplan check holds.

Unchecked
---------

Only synthesis was run at 6 and 7: no placement, timing after placement or test.
