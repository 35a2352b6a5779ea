cts-1: clock tree below the root gate, SRAMs on the register tree, hold repair
==============================================================================

What was run
------------

The clock tree stage on the placement of ``ci-1``, at 8 threads. Before the tree, the six SRAM clock pins were
taken off the clock net and clock wires were estimated on M5. The tree was built from LVT buffers at the slow
corner, with the root clock gate left single (``-no_gate_clones``), a skew limit of 30 ps and a slew aim of
60 ps. After it, each SRAM clock pin was connected to the leaf net whose driver is nearest, the constraints were
read again with the tree built, so that the port delays count from the registers' mean latency, and setup then
hold were repaired, with the kit's delay cells (HB1 to HB4, LVT and RVT) free for hold alone and a hold margin
of 10 ps.

Result
------

::

  [INFO CTS-0901]  Latency 208.3 - 216.2 ps, skew 7.9 ps, largest slew at a register 60.3 ps, wire 6645 um
  [WARNING CTS-0927] clk reaches a clock gate or divider 199.8 ps before its last register.
  clock tree: engine.banks.slice\[0\].memory.macro/clk on clknet_leaf_46__05814_, 7.6 um from its driver
  clock tree: engine.state.store.macro/rclk on clknet_leaf_65__05814_, 8.0 um from its driver
  clock tree, before repair, slow: setup wns 30.3 ps, hold wns -60.6 ps
  clock tree, before repair, fast: setup wns 229.3 ps, hold wns -35.4 ps
  clock tree: hold repair added 239 cells, 93 of them in front of SRAM inputs (at most 1 on one input)
  clock tree, after repair, slow: setup wns 31.8 ps, tns 0.0 ps, hold wns 16.8 ps
  clock tree, after repair, fast: setup wns 251.1 ps, tns 0.0 ps, hold wns 10.1 ps

The tree has 120 buffers on 4 to 6 levels. The stage took 25 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ci-1 (placement)
     - cts-1
   * - Setup WNS / TNS, SS
     - +32.5 / 0 ps
     - +31.8 / 0 ps
   * - Hold WNS, SS / FF
     - -7.8 / -9.5 ps
     - +16.8 / +10.1 ps
   * - Worst hold at an SRAM input, FF
     - -5.0 ps
     - +23.6 ps
   * - SLVT share
     - 4.9%
     - 4.8%

Diagnosis
---------

The SRAMs share the latency of the flops that drive them, so their inputs need far less padding than the plan
assumed: 93 hold cells at the SRAM inputs, against about 1,900 budgeted for them. The worst hold miss before repair
(-59.8 ps in the repair's table) ends at a scan input (``deq_beam[1]``, pin SI), since the flow leaves scan_en
free so that the chains get hold repair too. The
root gate sits about 200 ps ahead of the last register, which is the gated path that the cross-boundary hold
checks at the top will see.

Unchecked
---------

Timing here rests on placement estimates and a typical-only SRAM view. Clock slew at the typical corner, skew at
the port registers and the shift mode were not reported at this stage.
