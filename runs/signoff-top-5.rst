signoff-top-5: the top signed off with its clock gates
======================================================

What was run
------------

The top of ``top-route-5`` (979 clock gates from synthesis, their test enables on ``scan_en``, delay cells at the
scan inputs), around the partition of ``final-4``, through the whole sign-off in both modes with ``--record``.
It took 53 minutes, 26 of them DRC. The bench was that of commit 6f28821, with the check that no partition is
awake soon after reset.

Result
------

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed, 1638 s
  PASS  drc          3 of 3 items passed, 3174 s
          note: the deck ran on 309 of the die's 1541 windows; --seed draws others
          note: 209770 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF PASS rideau_sched: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Equivalence, the gate-level runs and the crossings pass with the gates in. The worst setup path is inside the capacity multiplier; the worst hold is a top APB input.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-4
     - signoff-top-5
   * - Setup slack, SS (func)
     - +112.8 ps
     - +42.4 ps
   * - Hold slack, FF
     - +15.7 ps
     - +15.2 ps
   * - Static drop at the bumps
     - 2.05% (14.4 mV)
     - 2.05% (14.3 mV)
   * - Power on the workload (TT)
     - 277.8 mW
     - 267.7 mW
   * - Clock latency (SS), skew, slew (TT)
     - 407 ps, 28.5 ps, 36.7 ps
     - 444 ps, 53.4 ps, 42.1 ps
   * - Port skew at the port registers, SS
     - 14.1 ps
     - 21.2 ps (limit 55.6 ps)
   * - Cells at synthesis, top and all levels
     - 36,703, 240,918
     - 22,623, 226,927
   * - Mutants caught, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8% (545 of 546)
   * - DRC rules beyond a stock block's
     - none
     - none

The three mutants that survive are listed, with their reasons, in the plan's known weaknesses.
