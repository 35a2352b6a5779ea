Crosstalk at the top
--------------------

The router's own repair against crosstalk is off at the top, and sign-off
times every coupling as a grounded capacitance. We measured the exposure on
the routed top of ``top-route-5``, which ``signoff-full-3`` rebuilt byte for
byte, with ``make crosstalk-top`` (run ``crosstalk-1``).

Layers
~~~~~~

The preferred directions in the technology LEF alternate from M1, which is
vertical, so M2, M4 and M6 are horizontal and M3, M5 and M7 vertical. The
partition routes up to M6 and its abstract blocks M1 to M6 over its whole
outline, so a top wire can cross a partition only on M7. There it would run
at right angles over the partition's M6, whose coupling to it is a crossing
and not a parallel run. In ``crosstalk-1`` the top had no wire over a
partition except 35 um of M4 at the pins on the partition edges, and 86% of
its signal wire lay in the spine:

.. list-table::
   :header-rows: 1

   * - Layer
     - Spine (um)
     - Channels (um)
     - End caps (um)
     - Over the partitions (um)
   * - M2
     - 28,970
     - 2,217
     - 3,343
     - 0
   * - M3
     - 130,083
     - 8,275
     - 7,143
     - 0
   * - M4
     - 39,096
     - 6,932
     - 9,577
     - 35
   * - M5
     - 144,335
     - 9,274
     - 5,409
     - 0
   * - M6
     - 12,108
     - 4,912
     - 5,719
     - 0
   * - M7
     - 87,720
     - 5,876
     - 2,171
     - 0

The margin outside the core holds another 3,316 um. The clock nets add
20,957 um, and run on the tree's own rule with twice the spacing.

Coupling per micron
~~~~~~~~~~~~~~~~~~~

Two nets on neighbouring tracks couple by 0.11 to 0.12 fF per um of their
common run, which is what the extraction gives for the longest pairs on M5,
M6 and M7 (for example 7.98 fF over 66.6 um of M7). Over the 6,932 top
signal nets of 20 um or more, a wire carries 0.176 fF/um, of which 0.115
fF/um, or 65%, couples to other nets. The 144,466 pairs of nets that run side
by side share 199 mm, and no pair shares more than 90 um, since repeaters
cut the long spine wires into stretches of about 60 um.

Glitches
~~~~~~~~

A net that holds still while its neighbours switch sees at most the share
of its capacitance that couples to them, times the supply. We allow a
glitch of 30% of the supply, 0.19 V of the 0.63 V at SS, which stays well
below the switching point of the receiving gate at about half the supply.
A long top wire with a neighbour along its whole length has a share of
0.12 / 0.176 = 0.68, so the bound alone does not clear it, and the holding
driver then sets the glitch.

A glitch on a data net is over before the capturing edge whenever the net's
delay with the coupling is within its slack, so the delay criterion below
covers data nets. A glitch is captured on its own only on a clock net or an
asynchronous reset. The clock nets have twice the spacing. The nets into
the two reset synchronizers are 0.2 and 0.13 fF, at the synchronizers. The
ports before them carry 9.9 fF each, with shares of 0.29 for ``rst_n``
(0.18 V) and 0.35 for ``presetn`` (0.22 V). ``presetn`` is over the bound
without its external driver, which we do not know.

Delay
~~~~~

A neighbour that switches against a net doubles the coupling that the net
must charge (a Miller factor of 2), and one that switches with it takes it
away. The net's added delay is about its driver's resistance times the
coupling. On the worst path of ``crosstalk-1`` the timer added 260 ps for
53 fF more, 4.9 ps a fF at the slow corner, mostly behind BUFx2 drivers. A
net of 20 um couples by 0.115 x 20 = 2.3 fF, about 10 ps, so shorter nets
matter only in numbers.

So a net needs a fix when its path's slack at SS is less than the sum of
these delays along it. We let the timer take that sum, with every data
net's coupling doubled for setup at SS and taken out for hold at FF, and
the clock nets as extracted:

.. list-table::
   :header-rows: 1

   * - Couplings
     - Setup WNS, SS
     - Setup TNS, SS
     - Endpoints below 0
     - Hold WNS, FF
   * - as extracted
     - +42.1 ps
     - 0
     - 0
     - +15.2 ps
   * - doubled for setup, none for hold
     - -152.9 ps
     - -3,173 ps
     - 56
     - +0.6 ps

Hold needs no fix. The 56 endpoints are in the register read multiplexer,
the configuration lookup and the grant ports of pair 0, whose paths run
through long spine wires behind BUFx2 drivers. The longest parallel runs
need none: every net of the 30 longest runs keeps at least 159 ps of setup
and 3 ps of hold in the same analysis, since they are the spine's repeated
wires, which have a cycle of their own.

Fix
~~~

The threshold is the delay criterion above: a path needs a fix when its
slack at SS is less than what the doubled couplings add along it, which the
timer takes with every data net's coupling doubled at SS and taken out at
FF. On the 34 endpoints that the spacing of ``crosstalk-2`` left below 0,
each path met setup by 77 to 251 ps as extracted and lost 165 to 291 ps to
the doubled couplings, mostly on wires of 15 to 43 fF and 40 to 115 um behind
x1 to x3 drivers. The cause is weak drivers on long coupled wires, not short
slack.

We keep two fixes, both in the top's route hooks, which the partition does
not use:

- Before global routing, the nets of 20 um or more on the paths that miss
  setup with the placed wires at 1.65 times their capacitance (the factor of
  2 on the 65% that couples) get twice the width and spacing. In
  ``crosstalk-2`` that spaced 107 nets.
- After global routing, setup is repaired on the global routes with every
  layer's capacitance at 1.65 times the platform's, changing only the cells
  of failing paths, before the flow's own repair at the platform's RC. In
  ``crosstalk-3`` that resized 117 cells.

Letting that repair size the whole design (``crosstalk-3a``) met the setup
bound in full, but it upsized the APB input registers, whose longer hold
time took their hold at FF to +12.2 ps as extracted, below the 13 ps the top
keeps. The layout is ``crosstalk-3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - crosstalk-1
     - crosstalk-2
     - crosstalk-3
   * - Setup WNS, SS, couplings as extracted
     - +42.1 ps
     - +67.0 ps
     - +84.4 ps
   * - Hold WNS, FF, couplings as extracted
     - +15.2 ps
     - +15.1 ps
     - +15.5 ps
   * - Setup WNS, SS, data couplings doubled
     - -152.9 ps
     - -163.5 ps
     - -26.3 ps
   * - Setup TNS, SS, data couplings doubled
     - -3,173 ps
     - -1,312 ps
     - -165 ps
   * - Endpoints below 0, data couplings doubled
     - 56
     - 34
     - 10
   * - Hold WNS, FF, data couplings taken out
     - +0.6 ps
     - -0.8 ps
     - +0.5 ps
   * - Standard cells with taps
     - 44,854
     - 44,994
     - 44,983

Hold without the couplings is back above 0, so we add no hold margin for
them. Seven of the ten endpoints left run from pair 0's ``deq_valid``
through repeaters on wires of 72 to 115 um to its clock gates, and three of
those wires couple 73% to 84% of their capacitance, more than the factor of
1.65 assumes. The other three are two configuration lookup paths and one
register read path, at -26.3 ps at worst.

Not analysed
~~~~~~~~~~~~

- Timing windows. The factors of 2 and 0 assume that every neighbour
  switches in the same instant, which bounds the effect from above.
- Coupling between top wires and the partitions' wires, since the top's
  extraction sees the partitions as abstracts, and coupling inside the
  partitions.
- Crosstalk on the clock tree, whose nets keep their extracted couplings.
- The glitch on ``presetn``, which depends on its external driver, and the
  holding resistance of the drivers on long data nets.
- The spacing of the 107 nets, which sign-off's routing step checks against
  the LEF's spacing and not against their rule.
