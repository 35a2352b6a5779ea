top-place-5: the top after its timing changes, on the seven-class partition
===========================================================================

What was run
------------

Synthesis and placement of the top on the RTL of b39a049 with the top's uncommitted edits (a register stage for
the ACM inputs in the north end cap, the APB crossing registered in the core domain, a deeper spine FIFO), the
partition as a block timed by the views of ``ci-3``. The run before it (``top-place-4``) read an earlier state of
the same edits, with the eight-class partition of ``ci-1``. Timing is at placement, with ideal clocks.

Result
------

::

  corner slow: setup wns -14.2 ps, tns -14.2 ps, hold wns 26.2 ps
  corner fast: setup wns 305.0 ps, tns 0.0 ps, hold wns 10.1 ps
     -14.2 ps   15 stages  slice[0].scheduler/deq_valid -> slice[0].port_stage.answer_word[44]$_DFFE_PP_/D
      27.5 ps   14 stages  slice[0].scheduler/deq_valid -> slice[0].port_stage.answer_word[39]$_DFFE_PP_/D
      28.7 ps   14 stages  slice[0].scheduler/deq_valid -> slice[0].port_stage.answer_word[43]$_DFFE_PP_/D
  acm:    350.3 ps  acm_modcod[1] -> acm_modcod_north[1]$_DFF_P_/D
  read data:    271.6 ps  slice[0].port_stage.power.awake_seen$_DFF_P_/QN -> registers.response_read_data[0]$_DFFE_PP_/D
     443.4 ps  slice[0].port_stage.answer_word[44]$_DFFE_PP_/QN -> gateway[1].port_logic.gw_data[44]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-4
     - top-place-5
   * - Top cells after synthesis
     - 39,723
     - 35,930
     - 36,247
   * - Setup WNS / TNS, SS
     - -87.8 / -538.4 ps
     - +72.4 / 0 ps
     - -14.2 / -14.2 ps
   * - Worst ACM input path
     - -87.8 ps
     - not in the 20 worst
     - +350.3 ps
   * - Hold WNS, FF
     - +10.2 ps
     - +9.8 ps
     - +10.1 ps
   * - Design area
     - 120145 um2
     - 119517 um2
     - 115220 um2

Diagnosis
---------

The ACM input stage ended the misses of ``top-place-3``, and the APB read data no longer leads the list. The
one endpoint that misses is a wire path: ``deq_valid`` leaves the north-west partition at y = 542 um and runs
through 12 buffers and 3 gates to ``answer_word[44]`` of its port stage, which the placer put at y = 284 um,
halfway down the spine toward the gateway ports, whose side of the same register has 443 ps to spare. In
``top-place-4`` the worst path was the capacity multiplier (+72.4 ps), so the miss is a placement draw of the port
stage registers rather than logic depth.

Fix to follow
-------------

Each pair's port stage is to be held next to its pair by a region in the spine, as the plan places each pair's
last stage, or the descriptor path down the spine is to get a stage of equal depth for every pair. Setup repair
after the clock tree may also mend one endpoint at -14.2 ps. Neither has been run.

Unchecked
---------

The top RTL was not committed when it was read. No clock tree, routing, flat timing or scan check at the top.
