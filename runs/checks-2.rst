checks-2: the project's own checks on the second hardening
==========================================================

What was run
------------

The project's own checks on the partition of ``final-3`` and the top of ``top-route-2``: flat timing
(``make flat-timing``, one corner a session, about 15 minutes each), the SLVT share, the floorplan figures of both
levels, and the scan shift of both levels. The four-state check ran on the RTL, which is frozen.

Flat timing
-----------

All 268,016 cells were linked as one hierarchy, and every loaded net carried parasitics. Worst slack by class,
over the eight placements::

  pass  setup inputs      top to partition inputs: +247.1 ps, slice[7].port_stage.partition_enq_data[12] -> slice[7].scheduler/enq_data_sampled[12]
  pass  setup outputs     partition outputs to top: +173.0 ps, slice[1].scheduler/deq_data[23] -> slice[1].port_stage.answer_word[32]
  pass  setup inside      inside a partition: +46.6 ps, the same in all eight copies
  pass  setup top         top only: +120.1 ps
  pass  hold inputs       +72.8 ps
  pass  hold outputs      +45.7 ps, slice[1].scheduler/hold_beam[7] -> slice[1].port_stage.hold[7]
  pass  hold inside       +13.6 ps
  pass  hold top          +7.7 ps, gw2_credit -> gateway[2].port_logic.credit_pulse
  flat timing: all passed

.. list-table::
   :header-rows: 1

   * - Worst slack
     - flat-1 (first budgets)
     - flat-2 (after the rebudget)
   * - Setup, top to partition inputs
     - +172.5 ps
     - +247.1 ps
   * - Setup, partition outputs to top
     - +166.5 ps
     - +173.0 ps
   * - Setup inside a partition
     - +47.1 ps
     - +46.6 ps
   * - Hold, top only
     - -1.0 ps
     - +7.7 ps
   * - Hold inside a partition
     - +12.8 ps
     - +13.6 ps

The rebudget gave the partition's input stage less room, which it did not need, and the top's grant paths to the
north pairs now show 263 ps of slack in place of 172.5.

Other checks
------------

::

  pass  slvt sched_part            6.2% of 27857 cells in 6_final.odb (LVT 3506, RVT 22636, SLVT 1715)
  pass  slvt rideau_sched          0.5% of 45120 cells in 6_final.odb (LVT 1203, RVT 43674, SLVT 243)
  pass  slvt whole design          5.2% of 267976 cells, 8 copies of sched_part and the top
  pass  channel_height         6 channels of 8.64 to 10.8 um, limit 12.0 um
  pass  plain_channels         0 repeaters, taps and fill cells, 0 other cells in the channels ()
  pass  pin_sides              159 north, 119 west, 296 south; 0 misplaced
  pass  utilization            57.1% of the core (cells, taps and macros)
  pass  scan_chains            8 chains of 647, 647, 646, 647, 647, 646, 647, 646 flops, 5173 of 5173 flops once, broken 0
  SCAN PASS (top): 16 chains, 64 to 5176 flops, 51,494 flops in all, 5,688 shift cycles
  SCAN PASS (partition): 8 chains of 646 to 647 flops, 1,159 shift cycles
  XCHECK PASS: no unknown on 191 control outputs over 5,793 cycles

The channels are 8.64 to 10.8 um rather than the planned 10.26 um, because the partitions' lower edges snap to
the M4 pin grid. Each check was seen to fail on a bad input (a broken scan link, swapped chain lengths in the
top's model, a forced unknown count, doctored timing reports, a floorplan database before macro placement).
