top-place-6: the top on the committed RTL
=========================================

What was run
------------

Synthesis and placement of the top on 0b6518a (ACM input stage, APB access in the core domain, 6-entry spine
FIFOs), with the partition as a block timed by the same views as ``top-place-5``, from the placement of ``ci-3``.
The synthesis stamp saw changed inputs, so every stage ran again. Timing is at placement, with ideal clocks.

Result
------

::

  corner slow: setup wns 28.8 ps, tns 0.0 ps, hold wns 20.7 ps
  corner fast: setup wns 323.9 ps, tns 0.0 ps, hold wns 9.5 ps
      28.8 ps   13 stages  configuration.operand_value[13]$_DFFE_PP_/QN -> configuration.multiplier.product_3[19]$_DFFE_PP_/D
      46.5 ps   12 stages  configuration.operand_value[13]$_DFFE_PP_/QN -> configuration.multiplier.product_3[18]$_DFFE_PP_/D
      61.8 ps    7 stages  slice[1].scheduler/deq_seq[3] -> slice[1].port_stage.answer_word[3]$_DFFE_PP_/D
      98.4 ps   25 stages  gateway[1].port_logic.credit_count[6]$_DFF_P_/QN -> allocator.partition_mask[31]$_DFFE_PP_/D

The worst path through each partition's ``deq_valid``, from a query on the placed database:

.. list-table::
   :header-rows: 1

   * - Partition
     - Slack
     - Endpoint
     - Register at y
     - Pin at y
   * - slice[0]
     - +352.5 ps
     - ``port_stage.answer_word[50]``
     - 67.8 um
     - 542.2 um
   * - slice[3]
     - +296.9 ps
     - ``port_stage.answer_word[17]``
     - 79.9 um
     - 388.8 um
   * - slice[6]
     - +441.0 ps
     - ``port_stage.answer_word[5]``
     - 66.2 um
     - 84.3 um

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-5
     - top-place-6
   * - Top cells after synthesis
     - 36,247
     - 37,448 (10,114 registers)
   * - Setup WNS / TNS, SS
     - -14.2 / -14.2 ps
     - +28.8 / 0 ps
   * - Worst ``deq_valid`` path
     - -14.2 ps
     - +296.9 ps
   * - Hold WNS, SS / FF
     - +26.2 / +10.1 ps
     - +20.7 / +9.5 ps
   * - Design area
     - 115220 um2
     - 115218 um2
   * - Placed cells with taps
     -
     - 51,403 (SLVT 0.8%)

Diagnosis
---------

The miss of ``top-place-5`` is gone on the committed RTL, so no placement region was added for the port stages.
The placer still draws every port stage's ``answer_word`` registers into the south end cap, next to the gateway
ports, up to 475 um from the partition's pins. The ``deq_valid`` paths keep at least 297 ps all the same, and the
data bits into the same registers lead with +61.8 ps. The capacity multiplier is the worst path again, as in
``top-place-4``.

Unchecked
---------

The top has no floorplan check of its own yet. No clock tree at this point (see ``grt-top-1``).
