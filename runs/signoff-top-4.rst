signoff-top-4: the top signed off
=================================

What was run
------------

The top of ``top-route-4`` (a buffer behind every data input, hold margin 25 ps), around the partition of
``final-4`` (signed off in ``signoff-part-4``), through the whole sign-off in both modes with ``--record``. It took
68 minutes, 36 of them DRC, while flat timing and the first idle-power runs went alongside.

Result
------

::

  PASS  electrical   13 of 13 items passed, 394 s
  PASS  slack        42 of 42 items passed, 404 s
  PASS  power        4 of 4 items passed, 1414 s
  PASS  mutants      2 of 2 items passed, 1559 s
  PASS  ir           2 of 2 items passed, 1904 s
  PASS  drc          3 of 3 items passed, 4087 s
          note: the deck ran on 309 of the die's 1541 windows; --seed draws others
          note: 205175 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rideau_sched: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port check now finds a buffer behind every input. With the partition's ``signoff-part-4``, both levels have
passed a whole sign-off run on the layouts that ``make`` builds from this commit's files.

Mutants that survived are unchanged from ``signoff-top-3`` and stay listed in the plan's known weaknesses: bit 0 of
the free pool's spill rotation, ``pready`` stuck at 0 in the APB slave's ``~pready`` term, the partition clock
gate's test enable stuck at 1, and ``fill_wanted`` stuck at 1 in the free pool.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-3
     - signoff-top-4
   * - Verdict
     - FAIL (electrical, port buffers)
     - PASS
   * - Setup slack, SS (func)
     - +109.1 ps
     - +112.8 ps
   * - Hold slack, FF
     - +8.7 ps
     - +15.7 ps
   * - Static drop at the bumps
     - 2.05% (14.4 mV)
     - 2.05% (14.4 mV), over slice[3]
   * - Power on the workload (TT)
     - 277.9 mW
     - 277.8 mW
   * - Clock latency (SS), skew, slew (TT)
     - 414 ps, 26.8 ps, 37.4 ps
     - 407 ps, 28.5 ps, 36.7 ps
   * - Port skew at the port registers, SS
     - not recorded
     - 14.1 ps (limit 55.6 ps)
   * - Mutants caught, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8% (545 of 546)
   * - DRC rules beyond a stock block's
     - none
     - none
