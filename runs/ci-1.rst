ci-1: the CI flow on the partition
==================================

What was run
------------

``make ci-flow`` at 4 threads from a changed synthesis stamp: synthesis, floorplan to placement, the constraint
check in the ``func`` and ``shift`` modes, the layout check (legal placement, macros, supplies), the equivalence
of the placed netlist with the RTL, and the floorplan check. It took 2 min 22 s in all.

Result
------

::

  constraint check sched_part_func.sdc: all passed
  constraint check sched_part_shift.sdc: all passed
  pass  macros_legal           0 faults, orientations allowed MY
  pass  grid_VDD               [INFO PSM-0040] All shapes on net VDD are connected.
  layout check: all passed
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 5
  floorplan check: all passed

The placement and its timing equal those of ``part-place-2`` (+32.5 ps at SS, the same worst paths), and the
netlist written for the equivalence check was the same file, byte for byte, as one written from the earlier
database.

Each check was also run once on a broken scratch copy, and each stopped the target:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Check that stopped
   * - A false path from ``enq_dta*``, a port that does not exist
     - ``sdc_read`` and ``sdc_objects``: ``[WARNING STA-0366] port 'enq_dta*' not found.``
   * - No output delay on ``deq_data``
     - ``check_setup`` and ``unconstrained``: 54 output ports without delay, 54 unconstrained endpoints
   * - One bank moved over another and turned to R0
     - ``placement`` (DPL-0005, 190 overlaps) and ``macros_legal``; the floorplan check failed four items
   * - One cell's VDD pin disconnected, and a lone VDD strap
     - ``supply_pins`` (1 pin off VDD) and ``grid_VDD`` (PSM-0069)
   * - One NAND2 swapped for a NOR2 in the placed database
     - equivalence: ``Verdict: NOT-EQUIVALENT (exit 1)``

Decision
--------

The target goes into the landing checks as it stands. The constraint check fails on any message printed while
the constraints are read, because the timer treats an object that matches nothing as a warning only.

Unchecked
---------

The top is not in the CI flow. The equivalence check holds scan_en at 0, so the scan paths are not compared.
