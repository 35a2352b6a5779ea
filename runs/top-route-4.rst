top-route-4: a buffer behind every top input, and a wider hold margin
=====================================================================

What was run
------------

The top from placement to GDS around the partition of ``final-4``, in one make call at 8 threads, after two
changes that ``signoff-top-3`` and ``checks-3`` called for.

- Sign-off's port check failed on ``acm_valid``, which met an AND2 and its input flop with no buffer between.
  The saved databases showed where it went: placement's port buffering gave every data input a buffer, and the
  repair inside timing-driven global placement took the one of ``acm_valid`` out again (it was gone in
  ``3_3_place_gp``). Six other ACM inputs and the eight top scan inputs had no buffer of their own either, and
  were saved only by hold cells that repair happened to put there. The top's hook after global placement now
  gives every data input that does not meet a single buffer one of its own, at its pin, after the scan chains
  are stitched.
- Flat timing read the hold of one top input 2.0 ps short at FF, where the top's own run had 8.7 ps. The top's
  hold margin in the flow went from 15 to 25 ps.

Result
------

::

  placement: 15 input ports given a buffer
  clock tree, after repair, fast: setup wns 312.0 ps, tns 0.0 ps, hold wns 25.0 ps
  clock tree: hold repair added 3943 cells
  global route: hold repair added 754 cells
  global route, after repair, slow: setup wns 82.2 ps, tns 0.0 ps, hold wns 60.6 ps
  global route, after repair, fast: setup wns 292.4 ps, tns 0.0 ps, hold wns 25.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  finish: worst slack max 114.79 ps, hold 15.82 ps

Every data input of the top now meets exactly one buffer or delay cell. The wider margin cost 3,811 more
standard cells than ``top-route-3``, nearly all of them hold cells, and no setup: the slow corner's worst path
came out better, since the new placement differs throughout.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Setup WNS, SS (extracted)
     - +101.5 ps
     - +114.8 ps
   * - Hold WNS, FF (flow)
     - +4.1 ps
     - +15.8 ps
   * - Standard cells with taps
     - 51,088
     - 54,899
   * - Standard-cell area
     - 7,102 um2
     - 7,314 um2
   * - Global routing edges over capacity after repair
     - 1
     - 5 (all with free tracks)
   * - Router violations
     - 0
     - 0

The whole sign-off of this layout is ``signoff-top-4``, and its flat timing and idle power are in ``checks-4``.
