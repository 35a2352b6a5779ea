ci-2: seven classes leave the outline too large
===============================================

What was run
------------

``make ci-flow`` after the partition went to seven class queues per beam (``classes-7``), with the outline
still the one set from the synthesis at eight.

Result
------

Synthesis gave 25,543 cells and 5,173 registers. The constraint and layout checks and the equivalence check
passed, and the floorplan check stopped the target::

  FAIL  start_utilization      50.0% of the core at synthesis (6768 um2)
  floorplan check: 1 failed

Diagnosis and fix
-----------------

The specification starts the partition at 52%. The outline was derived again from this synthesis: 6,768 um2 at
52% in a 1.5:1 core gives 1,717 sites by 520 rows (92.718 x 140.4 um), and the die is 94.878 x 142.56 um with the
1.08 um margin. The macro and pin scripts find their places from the core, so only the two areas changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ci-2
     - ci-3
   * - Die
     - 97.2 x 144.72 um
     - 94.878 x 142.56 um
   * - Starting utilization
     - 50.0%
     - 52.0%
   * - Utilization after placement
     - 54.2%
     - 56.5%
   * - Setup WNS, SS (ideal clocks)
     -
     - +74.6 ps
   * - Floorplan check
     - 1 failed
     - all passed

``ci-3`` took 1 min 30 s. The top's floorplan takes the new size from the partition's abstract.
