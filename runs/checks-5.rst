checks-5: the project's own checks on the top with clock gates
==============================================================

What was run
------------

The own checks on the top of ``top-route-5`` and the partition of ``final-4``: flat timing at both corners, the
whole design's idle power, the top's scan shift, the SLVT share and the top's floorplan figures. The partition's
own checks stand from ``checks-4`` (its idle share, 2.18%) and ``checks-3`` (its scan shift), since the
partition did not change; the four-state run of the RTL stands from ``checks-3``.

Result
------

::

  pass  setup inside               inside a partition: +22.3 ps, the same in all eight copies
  pass  setup inputs               top to partition inputs: +158.3 ps
  pass  setup outputs              partition outputs to top: +287.0 ps, slice[0].scheduler/deq_valid$_SDFF_PP0_/QN -> clockgate$_860/ENA
  pass  setup across               partition to partition: +471.4 ps
  pass  setup top                  top only: +34.9 ps, configuration.multiplier.high_product[1]$_DFFE_PP_/QN -> configuration.multiplier.capacity[19]$_DFFE_PP_/D
  pass  hold inputs                top to partition inputs: +77.5 ps
  pass  hold outputs               partition outputs to top: +36.2 ps
  pass  hold inside                inside a partition: +14.4 ps, the same in all eight copies
  pass  hold across                partition to partition: +87.7 ps
  pass  hold top                   top only: +5.4 ps, scan_in[9] -> slice[2].port_stage.fifo.write_pointer[2]$_DFFE_PP_/SI
  flat timing: all passed
  idle power rideau_sched full: standard cells 87.730 mW (sequential 52.194, combinational 15.300, clock 20.235), macros 121.701 mW, 100.0% of pins annotated
  idle power rideau_sched idle: standard cells 5.587 mW (sequential 1.072, combinational 1.292, clock 3.224), macros 5.156 mW, 100.0% of pins annotated
  IDLE POWER PASS rideau_sched: idle 5.587 mW of full load 87.730 mW is 6.37% (limit 15%), 2622 s
  SCAN PASS rideau_sched: 16 chains of 64 to 5176 flops, 51494 flops, 5688 shift cycles, 267 s
  pass  slvt rideau_sched          0.4% of 37947 cells in 6_final.odb (LVT 1495, RVT 36312, SLVT 140)
  pass  slvt whole design          5.6% of 258459 cells, 8 copies of sched_part and the top
  top floorplan check: all passed

The clock gates take the whole design's idle power from 17.48 to 5.59 mW, and its share from 17.94% to 6.37%.
What is left is mostly the top's clock tree above the gates (3.2 mW) and leakage. The scan shift passes through
every chain with the gates' test enables on ``scan_en``. Before the scan inputs had their delay cells, the same
flat session read the hold of ``scan_in[9]`` at -3.0 ps (first route of ``top-route-5``); it is +5.4 ps now.

.. list-table::
   :header-rows: 1

   * - Figure
     - checks-4
     - checks-5
   * - Idle power, whole design
     - 17.94% (17.480 of 97.431 mW)
     - 6.37% (5.587 of 87.730 mW)
   * - Flat setup, top only, SS
     - +115.3 ps
     - +34.9 ps
   * - Flat hold, top only, FF
     - +9.9 ps
     - +5.4 ps
   * - SLVT share, top / whole design
     - 0.6% / 5.4%
     - 0.4% / 5.6%

Not run here: ``make signoff`` from a clean checkout, which rebuilds both levels and runs all of these in one go.
