signoff-part-1: first whole sign-off of the partition
=====================================================

What was run
------------

The partition's database of ``route-2`` was taken through fill, the final report and the GDS merge by the new
finish stage (``final-1``, 2 minutes), its views were written from the final database one corner a session, and the
sign-off command ran on it whole, in both modes (37 minutes, with other runs beside it). The RTL was that of
b39a049, unchanged since.

Result
------

Twenty-four checks passed, among them the bench, coverage (100% of lines and branches), mutants (26 of 30 and 18 of
20), gate simulation, equivalence, the RTL check, crossings, slack in both modes at all three corners, routing,
DRC and LVS. Four failed::

  FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], ...
  FAIL  clocks       fail slew/func/TT: 84.165 ps (at most 60), engine.link.payload[29]$_DFFE_PP_/CLK; 126 of 5173 pins over
  FAIL  ir           fail drop/VDD: 0.47586 % (at most 0.3), 3.33 mV at engine.state.store.macro (48.676, 74.4)
  ERROR record       runs/signoff.csv has no row for sched_part: run once with --record, and commit it

Diagnosis and fixes
-------------------

- Port buffers. Six scan outputs were tied low in synthesis, so placement gave them no port buffer, and the
  stitch then joined the last flop of the chain straight to the pin. The stitch now puts a buffer at the pin of
  every scan output that has none.
- Clock slew. The SRAM clock pins (25 fF each) were hung on the nearest leaf net of the register tree. One leaf
  took two of them, which brought its load to 84 fF behind one BUFx12. Each SRAM clock pin now gets a buffer of
  its own, fed from the same net as the nearest leaf buffer, so it keeps the latency of the flops around it.
- IR drop. The worst points were the register file (3.33 mV) and the clock buffers beside the bank columns
  (2.9 mV), against the partition's share of 2.1 mV. The register file is 8.36 um wide, so the M5 straps of the
  SRAM grid at 2.16 um gave it only four columns of vias. Those straps now stand 1.08 um apart, and the standard
  cell grid's M5 straps 2.7 um apart instead of 5.4, since most of the drop is in the thin rails between straps.
- Hold at FF was +4.3 ps. Hold inside a block reads a few picoseconds worse in flat timing, so hold repair in the
  partition now keeps 15 ps in hand instead of 10.
- The record check needs a run made with ``--record``. The next whole run records its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-1
   * - Setup slack, SS, func
     - +41.5 ps
   * - Hold slack, FF, func
     - +4.3 ps
   * - Clock latency, skew (SS)
     - 182 ps, 33.8 ps
   * - Port skew
     - 7.0 ps
   * - Power, workload (TT)
     - 32.6 mW, of which 25.8 mW in the SRAMs
   * - Cells (synthesis, placed)
     - 25,538, 27,471
   * - Utilization
     - 56.8%

Not judged by this run: the partition's scan shift, flat timing and idle power, which are the project's own checks.
