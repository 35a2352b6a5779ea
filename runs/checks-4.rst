checks-4: the project's own checks on the signed-off layouts
============================================================

What was run
------------

The own checks on the partition of ``final-4`` and the top of ``top-route-4``: flat timing at both corners, the
SLVT share, the floorplan figures of both levels, the top's scan shift, and standard-cell idle power for
partition 0 and, for the first time, for the whole design. The partition's scan shift and the four-state run
were not repeated, since neither the partition nor the RTL changed since ``checks-3``.

Idle power now comes from gate-level runs of the workload in the simulator, in four states from an unknown
start, which take the activity of the level's instance as SAIF over each window. The whole design's run, with
the top's routed netlist and all eight partitions' (about 270,000 cells), passes the workload in under two
minutes without activity; the two window runs, which record activity, took 14 and 31 minutes side by side. The
Verilator build of the same bench had stopped on an internal error and then not finished in half an hour
(``idle-1``). The simulator's SAIF escapes ``.`` and ``$`` inside names, which OpenSTA reads as part of the name,
so that every register's pins were first unannotated (80% of the partition's pins). The check takes those
escapes out, and then every pin is annotated at both levels.

Result
------

::

  pass  setup inside               inside a partition: +22.3 ps, slice[0].scheduler/beams[0].shaper.difference[0]$_SDFFE_PP0P_/QN -> ...difference[24]$_SDFFE_PP1P_/D
  pass  setup inputs               top to partition inputs: +169.8 ps
  pass  setup outputs              partition outputs to top: +224.3 ps
  pass  setup across               partition to partition: +497.5 ps
  pass  setup top                  top only: +115.3 ps
  pass  hold inputs                top to partition inputs: +60.9 ps, scan_in[4] -> slice[0].scheduler/ready_gw[3]$_SDFF_PP0_/SI
  pass  hold outputs               partition outputs to top: +43.8 ps
  pass  hold inside                inside a partition: +14.4 ps, the same in all eight copies
  pass  hold across                partition to partition: +88.5 ps
  pass  hold top                   top only: +9.9 ps, cls_data[77] -> ingress.skid_entry[0][60]$_DFFE_PP_/D
  flat timing: all passed
  pass  slvt sched_part            6.5% of 27564 cells in 6_final.odb (LVT 3185, RVT 22592, SLVT 1787)
  pass  slvt rideau_sched          0.6% of 47992 cells in 6_final.odb (LVT 1389, RVT 46300, SLVT 303)
  pass  slvt whole design          5.4% of 268504 cells, 8 copies of sched_part and the top
  top floorplan check: all passed; floorplan check: all passed
  SCAN PASS rideau_sched: 16 chains of 64 to 5176 flops, 51494 flops, 5688 shift cycles, 359 s
  IDLE POWER PASS sched_part: idle 0.210 mW of full load 9.620 mW is 2.18% (limit 15%), 279 s
  idle power rideau_sched full: standard cells 97.431 mW (sequential 60.687, combinational 15.641, clock 21.104), macros 121.701 mW, 100.0% of pins annotated
  idle power rideau_sched idle: standard cells 17.480 mW (sequential 11.569, combinational 1.294, clock 4.617), macros 5.156 mW, 100.0% of pins annotated
  IDLE POWER FAIL rideau_sched: idle 17.480 mW of full load 97.431 mW is 17.94% (limit 15%), 2100 s

Flat timing now meets setup and hold at every placement and in every class. The top input that missed hold by
2.0 ps in ``checks-3`` has +9.9 ps with the top's wider hold margin. Each flat session took 18 to 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - checks-3
     - checks-4
   * - Flat hold, top only, FF
     - -2.0 ps (``scan_in[9]``)
     - +9.9 ps
   * - Flat setup, top only, SS
     - +101.5 ps
     - +115.3 ps
   * - Flat hold into the partitions, FF
     - +72.9 ps
     - +60.9 ps
   * - Idle power, partition 0
     - 1.86% (VCD from Verilator, final-3)
     - 2.18% (SAIF, final-4)
   * - Idle power, whole design
     - not measured
     - 17.94% (limit 15%)

The partition's idle share moved from 1.86% to 2.18% with the new method and the new partition: the idle power is
about the same (0.196 and 0.210 mW), and the full load reads 9.6 mW against 10.5 mW. The earlier figure came from
a two-state run and a VCD of net values, the new one from a four-state run and SAIF, so the two do not measure
exactly the same activity.

The whole design misses the idle limit. With every partition's gate closed, the eight partitions draw about
1.7 mW together, and the top about 15.8 mW, most of it in its registers (11.6 mW of sequential power over the
whole design) and the clock tree that feeds them (4.6 mW). None of the top's 10,114 registers had a clock gate:
its tables, pipeline stages and port registers hold their values through enables, so each one takes every clock
edge while the design idles. The fix is to turn those enables into clock gates at the top. The power analysis
of the whole design took 35 minutes in one thread, most of it in the two power reports.
