idle-1: standard-cell idle power
================================

What was run
------------

The project's idle-power check (``make check-idle-power-part``, ``make check-idle-power-top``). The RTL workload
run gives the full-load window (every partition backlogged, 15,852 to 16,963 ns) and the idle window (every
beam idle and every partition's clock gate closed, 32,218 to 33,948 ns). The same run is repeated with the
partition's routed netlist of ``final-3`` in all eight copies, partition 0 is traced, the trace is cut to the two
windows, and OpenSTA gives the power of each window at TT with the routed parasitics. The SRAMs are left out of
the share.

Result
------

::

  idle power sched_part full: standard cells 10.527 mW (sequential 6.244, combinational 2.239, clock 2.044), macros 15.205 mW, 99.4% of pins annotated
  idle power sched_part idle: standard cells 0.196 mW (sequential 0.016, combinational 0.151, clock 0.029), macros 0.644 mW, 99.4% of pins annotated
  IDLE POWER PASS sched_part: idle 0.196 mW of full load 10.527 mW is 1.86% (limit 15%), 289 s

With its clock gate closed, the partition's tree and flops draw almost nothing, and what is left is mostly the
combinational cells' leakage and the ungated wake logic.

Not measured: the whole design. Its gate-level bench (the top's routed netlist with all eight partition netlists,
about 270,000 cells) first stopped Verilator 5.046 with an internal error in its localize step, and with that
step turned off (``-fno-localize``) its build had not finished after 30 minutes when the run was stopped for the
third hardening. The bench of the partition alone takes about an hour to build. The whole-design figure is listed
in ``signoff/pending``.
