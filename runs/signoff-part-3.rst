signoff-part-3: the partition signed off
========================================

What was run
------------

The partition of ``final-3``: the rebudget of ``flat-1`` (input arrival 65% of the period, output delay 70%), the
register file's wider M5 straps, and the fixes of the two runs before, hardened from synthesis in one make call at
8 threads (about 10 minutes to GDS), its views written one corner a session, then the whole sign-off in both modes
with ``--record`` (27 minutes).

Result
------

::

  PASS  ir           2 of 2 items passed, 1588 s
  SIGNOFF PASS sched_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-2
     - signoff-part-3
   * - Setup slack, SS (func / shift)
     - +41.5 ps / n.r.
     - +55.9 ps / +2,789 ps
   * - Hold slack, FF
     - +4.3 ps
     - +12.1 ps
   * - Worst static drop
     - 2.10 mV (0.300%)
     - 1.42 mV (0.203%)
   * - Clock latency, skew, slew (TT)
     - 182 ps, 33.8 ps, within 60 ps
     - 191 ps, 13.3 ps, 42.5 ps
   * - Port skew
     - 7.0 ps
     - 6.5 ps
   * - Power on the workload (TT), SRAMs included
     - 32.6 mW
     - 32.6 mW (25.8 mW in the SRAMs)
   * - Cells at synthesis / placed
     - 25,538 / 27,471
     - 25,538 / 27,857
   * - Mutants (all, control)
     - 86.7%, 90%
     - 86.7%, 90%
   * - Coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%

The figures are recorded in ``runs/signoff.csv``. Paths through the SRAMs, and their power and drop, rest on the
kit's typical-only SRAM views and the specification's assumed SRAM power, so they are estimates.
