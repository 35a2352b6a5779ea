top-place-4: first placement with the top's timing changes
==========================================================

What was run
------------

Synthesis and placement of the top on f581acd with an uncommitted state of the top's edits (ACM input stage, APB
crossing, spine FIFO depth), with the views of the eight-class partition of ``ci-1``. The synthesis stamp saw
the RTL change once more while the run was going, so synthesis and placement ran twice, and the figures are
those of the second pass.

Result
------

::

  corner slow: setup wns 72.4 ps, tns 0.0 ps, hold wns 25.6 ps
  corner fast: setup wns 323.1 ps, tns 0.0 ps, hold wns 9.8 ps
      72.4 ps   21 stages  configuration.operand_rate[2]$_DFFE_PP_/QN -> configuration.multiplier.product_0[19]$_DFFE_PP_/D
      76.1 ps   20 stages  configuration.operand_rate[2]$_DFFE_PP_/QN -> configuration.multiplier.product_0[18]$_DFFE_PP_/D
     134.9 ps   21 stages  configuration.operand_rate[6]$_DFFE_PP_/QN -> configuration.multiplier.product_1[18]$_DFFE_PP_/D

Synthesis gave 35,930 cells and 10,114 registers (39,723 and 11,066 before the edits).

Decision
--------

The ACM and APB paths left the list of the 20 worst, and the capacity multiplier's partial products lead it
with 72 ps to spare. The partition went to seven classes while this ran, so the top was placed again on the
new partition (``top-place-5``).
