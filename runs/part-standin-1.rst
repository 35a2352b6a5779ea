part-standin-1: SLVT share after timing-driven placement
========================================================

What was run
------------

Synthesis and placement of the partition's flow on a placeholder netlist with the partition's ports and five
macros (33,911 cells, 3,739 registers), before the partition RTL existed, then the floorplan check.

Result
------

Every check passed but the threshold mix::

  FAIL  slvt_share             26.3% SLVT of 38900 cells (LVT 11346, RVT 17329)
  floorplan check: 1 failed

Timing-driven global placement reported a worst slack of +13.3 ps (GPL-0106).

Diagnosis and fix
-----------------

Repair during placement swaps cells to SLVT wherever it gains slack, and nothing in the flow bounds the share,
which the specification limits to 25% of the cells. The floorplan check holds it to that limit and stops the
target. Keeping each cell's threshold through layout was tried next (``part-standin-keepvt``).

Unchecked
---------

The placeholder netlist is not the design, so its share says nothing about the partition's own. On the real
partition the share was 4.9% (``part-place-2``).
