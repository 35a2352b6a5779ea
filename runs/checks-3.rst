checks-3: the project's own checks on the third hardening
=========================================================

What was run
------------

The same checks as ``checks-2``, on the partition of ``final-4`` and the top of ``top-route-3``. The idle-power
check was not repeated (``idle-1`` stands, on ``final-3``).

Result
------

::

  pass  setup inputs      top to partition inputs: +174.2 ps, slice[1].port_stage.partition_grant_gw[1] -> slice[1].scheduler/grant_gw_sampled[1]
  pass  setup outputs     partition outputs to top: +277.6 ps
  pass  setup inside      inside a partition: +22.3 ps, beams[0].shaper.difference[0] -> difference[24], the same in all eight copies
  pass  setup top         top only: +101.5 ps
  pass  hold inputs       +72.9 ps
  pass  hold outputs      +34.9 ps, slice[2].scheduler/awake -> slice[2].port_stage.power.awake_seen
  pass  hold inside       +14.4 ps, the same in all eight copies
  FAIL  hold top          top only: -2.0 ps, scan_in[9] -> slice[2].port_stage.partition_enq_class[2]$_DFFE_PP_/SI
  flat timing: 1 failed
  pass  slvt sched_part            6.5% of 27564 cells
  pass  slvt rideau_sched          0.7% of 44181 cells
  pass  slvt whole design          5.5% of 264693 cells, 8 copies of sched_part and the top
  floorplan check: all passed (partition, 56.9% routed); top floorplan check: all passed
  SCAN PASS sched_part: 8 chains of 646 to 647 flops, 5173 flops, 1159 shift cycles, 118 s
  SCAN PASS rideau_sched: 16 chains of 64 to 5176 flops, 51494 flops, 5688 shift cycles, 225 s

Every crossing between the levels and every path inside the eight copies meets setup and hold. The one miss is
the hold of a top input, ``scan_in[9]`` into the first flop of top chain 9, in the functional mode. The top's own
sign-off reads every top input's hold with positive slack. In the flat session the top's port delays count from
the mean clock arrival over the registers of both levels, which lies later than the top's own, so a top input's
hold reads a few picoseconds worse; ``flat-1`` showed the same on ``cls_data[77]`` (-1.0 ps) before the top's hold
margin went from 10 to 15 ps. It is listed in ``signoff/pending``.
