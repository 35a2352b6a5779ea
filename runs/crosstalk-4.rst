crosstalk-4: the top's exposure on the layout of the new RTL
============================================================

What was run
------------

The top was built again from the RTL of commit da561ab, with the route hooks of ``crosstalk-3`` unchanged (the
double width and spacing rule on 107 nets, and setup repair on the global routes at 1.65 times the wire
capacitance). Sign-off's slack, electrical and placement steps ran on the routed top in the work build
(``--only slack,electrical,placement,record``), and ``make crosstalk-top`` measured it with that run's
parasitics. The layout is the one of ``signoff-full-5`` and ``signoff-full-7``: the DEF, netlist and SPEF of both
levels are the same, byte for byte, in the work build and in the release clone.

Result
------

::

  global route, wires at 1.65 times, before repair: setup wns -73.7 ps, tns -1153.1 ps
  global route, wires at 1.65 times, after repair: setup wns -35.9 ps, tns -131.4 ps, 67 cells added
  couplings x1/x1: setup at slow wns 73.0 ps, tns 0.0 ps, 0 endpoints below 0; hold at fast wns 12.0 ps
  couplings x2/x0: setup at slow wns -28.4 ps, tns -164.3 ps, 10 endpoints below 0; hold at fast wns 0.6 ps
  couplings x2/x0 with the clock nets: setup at slow wns -30.6 ps, tns -117.0 ps, 6 endpoints below 0; hold at fast wns -0.3 ps

  couplings x2/x0:    -28.4 ps  registers.access_address[8]$_SDFFE_PP0P_/QN -> registers.response_read_data[6]$_DFFE_PP_/D
  couplings x2/x0:    -21.7 ps  slice[1].scheduler/deq_data[47] -> slice[1].port_stage.answer_word[56]$_DFFE_PP_/D
  couplings x2/x0:     -5.1 ps  slice[0].scheduler/deq_seq[8] -> slice[0].port_stage.answer_word[8]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crosstalk-3``
     - ``crosstalk-4``
   * - Setup at SS as extracted
     - +84.4 ps
     - +73.0 ps
   * - Setup with every data coupling doubled
     - -26.3 ps, 10 endpoints
     - -28.4 ps, 10 endpoints
   * - The same, clock nets' couplings doubled too
     - -21.8 ps, 4 endpoints
     - -30.6 ps, 6 endpoints
   * - Hold at FF with the couplings taken out
     - +0.5 ps
     - +0.6 ps
   * - The same, clock nets' couplings taken out too
     - +1.6 ps
     - -0.3 ps

The ten endpoints under the doubled-coupling bound are the register block's read data behind
``access_address[8]`` (five) and the answer registers beside pair 0 (five). In ``crosstalk-3`` seven of the ten
ran from pair 0's ``deq_valid``, so the RTL change moved the worst paths within the top. With the clock
nets' couplings taken out as well, one hold endpoint reads -0.3 ps. That bound takes every aggressor at its worst
at once and is not a timing window analysis, which was not run. Nothing in the layout was changed for it, and
the residual stays open in the README.
