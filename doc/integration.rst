Rideau-SCHED integration notes
==============================

Rideau-SCHED is the forward packet scheduler of a gateway baseband hub. It
queues packet descriptors for 64 spot beams and sends them to four
feeder-link gateways. It is built in ASAP7 at 900 MHz (1.111 ns). One
partition, ``sched_part``, serves eight beams with four 256x64 descriptor
banks and one 64x64 queue-state register file. It is hardened once and placed
eight times, as four mirrored pairs along a vertical spine, in the top level
``rideau_sched`` (224.316 x 665.82 um). The chip takes the top as one hard
block with its partitions merged. Ports and registers are given in the
Rideau-SCHED interface note, and the floorplan, clocking and budgets in the
Rideau-SCHED plan.

This is release 1.1. Both levels passed sign-off with the release bars in
run ``signoff-full-7``, built from commit 9e5bf90. Release 1.1 changes the
top's RTL for the gateway credit and the first grant after a core reset
(interface note, section Gateway ports), and the top was laid out again. The
partition's design is that of release 1.0. Each figure
below names the run that made it. Figures that rest on the typical-only SRAM
views or on the assumed SRAM power are marked as estimates.

Hand-off files
--------------

The hand-off views are gathered in ``build/handoff``. ``make`` builds them,
because ``handoff`` is the default goal, and ``make signoff`` builds them as
its last step. The files of release 1.1 were built and read back in run
``signoff-full-7``. In the table, ``LEVEL`` stands for ``sched_part`` or
``rideau_sched``, and a file that only one level has says so.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File under ``build/handoff``
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - Layout. The top's holds the eight partitions merged.
   * - ``LEVEL/LEVEL.lef``
     - Abstract: outline, pins, supply pins and obstructions
   * - ``LEVEL/LEVEL_slow.lib``
     - Timing model at SS, 0.63 V, 100 C
   * - ``LEVEL/LEVEL_typical.lib``
     - Timing model at TT, 0.70 V, 25 C
   * - ``LEVEL/LEVEL_fast.lib``
     - Timing model at FF, 0.77 V, 0 C
   * - ``LEVEL/LEVEL.v``
     - Routed netlist. The top's has the partitions as instances.
   * - ``LEVEL/LEVEL.spef``
     - Extracted parasitics of the level's own nets
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - Constraints by mode, as committed
   * - ``LEVEL/LEVEL_common.sdc``
     - Constraints that both modes source
   * - ``LEVEL/LEVEL_func_resolved.sdc``, ``LEVEL/LEVEL_shift_resolved.sdc``
     - The same constraints as the timing tool writes them back on the routed design, with every value resolved
   * - ``LEVEL/LEVEL_budgets_func.rpt``, ``LEVEL/LEVEL_budgets_shift.rpt``
     - Every port's input or output delay, maximum and minimum, after the rebudget (the top's own were not moved)
   * - ``sched_part/sched_part_budgets_func_before.rpt``, ``sched_part/sched_part_budgets_shift_before.rpt``
     - The partition's first budgets, 35% of the period for an input's arrival and 65% for an output delay
   * - ``LEVEL/LEVEL_idle_power.log``
     - The idle-power check's report for partition 0 or the whole design, with the full-load and idle windows
   * - ``rideau_sched_flat.v``
     - The whole design's gate-level netlist in one file, formed from the top's routed netlist and one ``sched_part`` module that the top instances eight times

Every file is built by ``make`` (or ``make signoff``) from the committed
files. The layouts, netlists, parasitics and views are those of the routed
databases. The budget reports are written by the hand-off itself from the
routed databases and the committed constraints. The idle-power reports are
those of the idle-power checks, which the hand-off runs again only when a
report is missing or older than a level's routed database.

The hand-off then reads each view back once, and ``make`` fails on a view
that is missing or cannot be read. The abstracts and Liberty files are read
by the place-and-route tool, which checks the pins of each view against its
abstract and its timing arcs. Each netlist is linked by the timing tool
against the cell and SRAM views, with no instance left without a timing view,
and its SPEF is read onto it. Each GDS is read by KLayout for its top cell,
its cells and its layers, and the partition cell in the top's GDS is compared
with the partition's own GDS. The logs are kept in ``build/flow/logs/handoff``.

Notes on reading them:

* The top's SPEF holds only the nets of the top. Each partition copy takes the
  partition's SPEF under its instance path (``slice[0].scheduler`` to
  ``slice[7].scheduler``), which is how our flat timing check reads them.
* The committed functional and shift SDC files source the common file by its
  path in the repository (``constraints/``), and each common file sources
  ``/opt/signoff/sdc.tcl``, which comes with the sign-off command, for
  ``at_mean_arrival``. The resolved files need neither.
* The SRAM cells have no layout in the kit, so they are empty cells in both
  GDS files.
* The top's timing models leave out the bounds between ``clk`` and ``pclk``
  (``set_max_delay`` between the clocks), which a timing model cannot carry.
  Unused inputs (``cls_data[16:0]``, the reserved bits) have no check in them.
* The partition's RTL, flow and constraints are those of release 1.0, and its
  layout gives the same sign-off figures. The top's netlist and SPEF in
  ``signoff-full-7`` are those measured in ``crosstalk-4``, byte for byte.

Placing the partition
---------------------

The partition is 94.878 x 142.56 um, with a core of 92.718 x 140.4 um. The
routed top of ``signoff-full-7`` places its copies as below. Pair 0 is at the
north end, and partition ``p`` serves beams ``8p`` to ``8p+7``.

========  ======================  ======================  ====================================
Pair row  West copy (R0)          East copy (MY)          Lower-left corners (um)
========  ======================  ======================  ====================================
0         ``slice[0].scheduler``  ``slice[1].scheduler``  (2.160, 490.320), (127.278, 490.320)
1         ``slice[2].scheduler``  ``slice[3].scheduler``  (2.160, 336.960), (127.278, 336.960)
2         ``slice[4].scheduler``  ``slice[5].scheduler``  (2.160, 183.600), (127.278, 183.600)
3         ``slice[6].scheduler``  ``slice[7].scheduler``  (2.160, 32.400), (127.278, 32.400)
========  ======================  ======================  ====================================

* All ports are on the east edge of the R0 outline, which faces the 30.24 um
  spine. The MY copy is flipped about its vertical axis, so its port edge is
  on the west and each pin keeps its height. One set of budgets therefore
  holds for both orientations.
* The 198 signal pins are on M4, spread evenly from y = 1.968 um
  (``deq_data[0]``) to 140.568 um (``enq_valid``) and kept 2 um clear of the
  corners. From north to south they follow the data flow: enqueue and hold,
  wake, configuration, clock, reset and scan, grant and ready, dequeue.
* Each pair row's lower edge lies on a row boundary that is also on the M4
  pitch, so the pins land on M4 tracks. This leaves channels of 8.64 to
  10.8 um between the pair rows (limit 12 um). Their rows are cut back to the
  spine, and they hold no cells (``signoff-full-7``).
* The abstract obstructs the whole outline on M1 to M6 and on the six
  threshold-voltage layers. The top routes its signals on M2 to M7, so over
  a partition only M7 carries them. The abstract has no SYMMETRY statement.
* Each copy has a 1 um placement halo, and the top's grid keeps the same halo.

The supply pins are the partition's M6 straps, 26 for VDD and 26 for VSS,
each 0.288 um wide and running across the core at a pitch of 5.4 um. The top
crosses them with M7 straps (0.544 um wide, 10.8 um pitch) through V6 arrays
at a cut pitch of 0.078 um, because the default arrays break the kit's
spacing rules. The M7 straps join the top's M8 and M9 mesh (1.6 um straps at
21.6 um), whose M9 straps carry the bumps. The grid checks of sign-off
passed at both levels (``signoff-full-7``).

The pins of the top are placed by interface, and its supply pins are on M9:

====================  =========  =========================================================
Edge                  Layer      Pins
====================  =========  =========================================================
north                 M5         classifier and ACM, 159 pins
south                 M5         the four gateway ports, 296 pins
west, middle channel  M4 and M6  ``clk``, ``rst_n``, ``scan_en``, ``sf_strobe``, ``pclk``,
                                 ``presetn`` and the APB signals
west, north channel   M4 and M6  ``scan_in``
west, south channel   M4 and M6  ``scan_out``
====================  =========  =========================================================

Constraints and port budgets
----------------------------

Each partition port has a flop at the pin, and the top drives or samples it
from a flop beside the pair. One constraint set therefore holds for all ports
of the eight copies, and the partition is hardened once under it. Its budget
is two shares of the period, counted from the mean clock arrival at the
partition's registers, with the minimum delays at 0.

The partition was first hardened on the budgets that the plan derived. Flat
timing of both levels (run ``flat-1``) then showed the partition's side of
each crossing under 200 ps at SS, but the top's side far larger on some
copies. The top's grant flops for the two north pairs sit toward the egress
allocator, so the top used up to 64% of the period on an input and 66% on an
output. We moved the shares to what the top uses, with a margin, and
hardened both levels again (the plan, section Port budgets).

=====================  ============  ============  ========================================================
Partition budget       Before        After         Flat slack that moved it (``flat-1``, SS, worst copy)
=====================  ============  ============  ========================================================
input, max             35% (389 ps)  65% (722 ps)  +172.5 ps, ``slice[0]`` ``grant_gw[1]``, top side 715 ps
output, max            65% (722 ps)  70% (778 ps)  +166.5 ps, ``slice[2]`` ``deq_valid``, top side 730 ps
input and output, min  0             0             +41.9 ps hold at FF, ``slice[1]`` ``hold_beam[7]``
=====================  ============  ============  ========================================================

In the shift mode (10 ns) the same shares give 6.5 ns and 7.0 ns. Flat timing
on the new budgets gave the worst slacks below (``signoff-full-7``). It
links both routed netlists with their parasitics and times all eight copies
under the top's functional constraints, setup at SS and hold at FF.

=============================================  =========  ========
Path class                                     Setup, SS  Hold, FF
=============================================  =========  ========
top to partition inputs                        +290.8 ps  +69.7 ps
partition outputs to top                       +272.5 ps  +38.1 ps
inside a partition, alike in all eight copies  +22.3 ps   +14.4 ps
partition to partition (scan)                  +483.7 ps  +88.1 ps
top only                                       +62.7 ps   +3.1 ps
=============================================  =========  ========

The ports of the top keep the budgets of the plan, section Top ports, with
all minimum delays at 0:

=================  ========  =============  ==================================================================
Interface          Clock     Maximum delay  Ports
=================  ========  =============  ==================================================================
classifier         ``clk``   555 ps         ``cls_valid``, ``cls_data`` in, ``cls_ready``, ``cls_hold`` out
ACM feedback       ``clk``   445 ps         ``acm_valid``, ``acm_beam``, ``acm_modcod``
superframe strobe  ``clk``   390 ps         ``sf_strobe``
gateways           ``clk``   500 ps         ``gwN_valid``, ``gwN_data`` out, ``gwN_credit`` in
APB                ``pclk``  3 ns           ``psel`` to ``pwdata`` in, ``prdata``, ``pready``, ``pslverr`` out
scan               ``clk``   2 ns, 111 ps   ``scan_en``, ``scan_in``, ``scan_out``, with bit 15 on ``pclk``
resets             none      1.111 ns       ``rst_n``, ``presetn``, into their synchronizers, no hold check
=================  ========  =============  ==================================================================

The scan ports take 2 ns in shift and 111 ps in the functional mode, where
they carry nothing. In the shift mode the functional ports keep the same
absolute budgets. ``at_mean_arrival`` references each port delay to the clock
pin of the register nearest the mean arrival. With propagated clocks the
delays therefore count from the mean arrival, and with ideal clocks from the
clock edge. The chip's registers on
these ports must meet the budgets against the top's mean arrival given
below.

Clocks
------

``clk`` runs at 900 MHz in the functional mode and 100 MHz in scan shift.
``pclk`` runs at 100 MHz, asynchronous to ``clk``, and clocks only the APB
completer in the top.

Each partition gates its clock at the root with one integrated clock gate.
Only the ``rst_n``, ``wake`` and ``awake`` port flops, the wake controller and
the tick flop are on the ungated clock. The gate is held open during reset and
by ``scan_en``. The tree below the gate is built from LVT buffers to the slow
corner. The SRAM clock pins hang on the register tree, each on a buffer of
its own, so that each SRAM is clocked with the flops that drive it.

The partition's views carry its insertion delay as clock tree path arcs on
``clk``, because they were written with the tree propagated and a source
latency of 0. The top's latency therefore adds to them. The table gives the
rising arcs at a clock transition of 40 ps, near the top's clock slew, beside
the mean register arrival from the partition's sign-off report
(``signoff-full-7``).

======  ======================  =====================  =====================
Corner  Clock tree path (view)  Mean register arrival  Minimum period (view)
======  ======================  =====================  =====================
SS      162.3 to 202.8 ps       180.6 ps               1,088.9 ps
TT      119.7 to 147.5 ps       132.2 ps               774.8 ps
FF      94.8 to 115.4 ps        104.7 ps               673.1 ps
======  ======================  =====================  =====================

The top builds one tree for each clock from LVT buffers. The eight partition
clock pins are sinks of the ``clk`` tree beside the top's registers, and the
tree builder balances them against the insertion delay that the views give,
so that the partitions' registers are clocked with the top's. The 980 clock
gates that synthesis put into the top are opened by ``scan_en`` in shift. In
``signoff-full-7`` the top's mean ``clk`` arrival was 411.7 ps at SS,
303.4 ps at TT and 241.8 ps at FF, and its mean ``pclk`` arrival 165.2 ps at
SS. The skew was 33.9 ps, the slew 38.8 ps at TT, and the skew of the top's
516 ``clk`` port registers 14.3 ps at SS (limit 55.6 ps).

APB accesses cross between the clocks on a request and acknowledge handshake
with two-flop synchronizers. Address, write data and read data are held while
the request is up. Each direction is bounded to one functional core period
with ``set_max_delay -ignore_clock_latency`` and has no hold check. Only the 27
access flops and the first flop of the request synchronizer are timed against
that bound. Sign-off's crossing check passed on its 66 crossings
(``signoff-full-7``).

Resets
------

Both resets are asserted asynchronously and released synchronously,
``rst_n`` through a two-flop synchronizer on ``clk`` and ``presetn`` through a
synchronizer on ``pclk``. The minimum lengths are those of the interface
note, section Clocks and resets.

===========  =================  =============================================================
Reset        Minimum length     Effect
===========  =================  =============================================================
``rst_n``    48 ``clk`` cycles  clears the queues, configuration and commit logic, drops all
                                descriptors and sets the gateway credits to 0. ``cls_ready``
                                and ``gwN_valid`` stay low, ``cls_hold`` is all ones,
                                ``acm_valid`` and ``sf_strobe`` are ignored, and APB accesses
                                complete with ``pslverr`` and no effect. Afterwards the
                                gateway ports ignore ``gwN_credit`` until the first
                                ``GW_CREDIT[N]`` write and send nothing until the first
                                software commit.
``presetn``  4 ``pclk`` cycles  returns the APB completer to idle. No register and no traffic
                                is affected.
===========  =================  =============================================================

The partitions take their reset from the top's reset pipeline, three edges
after ``rst_n`` is first sampled low, and clear themselves within the 48
cycles. After both resets end, the first APB access and the first classifier
transfer may start in the next cycle, and ``cls_ready`` rises 4 to 5 cycles
after the release.

Software sequences
~~~~~~~~~~~~~~~~~~

After a core reset, software brings the block up in this order:

#. Write the shadow tables (``MAP``, ``RATE``, ``INV_WEIGHT``, ``OCC_CAP``,
   ``BURST``) and the ``EFFICIENCY`` table, or keep their reset values.
#. Write ``CTRL.COMMIT`` with 1. The design loads the partitions in about 160
   cycles and commits at the first ``sf_strobe`` after the load, so the
   strobe must be running. ``CTRL.COMMIT`` reads 1 until the commit, and
   ``COMMIT_COUNT`` then counts it. While the commit is pending, writes to the
   shadow tables, ``EFFICIENCY`` or ``CTRL`` fail with ``pslverr``.
#. For each gateway, once it has drained, write ``GW_CREDIT[N]`` with the
   number of free entries in its buffer. This step may come before, during or
   after step 2.

No descriptor leaves until the commit of step 2 is active, even when every
reset value is kept, because until then each partition's map gives gateway 0
to all its beams. Descriptors accepted earlier wait in their queues. A
gateway goes on freeing the entries that it held before the reset, and the
port ignores those pulses until step 3, so the value written is the whole
credit. The gateway must have drained before the write, so that no pulse
comes near it.

Later remaps and rate changes repeat steps 1 and 2 without a reset.

After an APB reset alone, traffic and the registers are unchanged and no
sequence is needed. An access in progress when ``presetn`` fell took effect
completely or not at all, and a read shows which.

Scan
----

The block has 16 chains. Chains 0 to 7 run through the partitions, 8 to 14
hold the top's ``clk`` flops and 15 its ``pclk`` flops, so that no chain
crosses between clocks. The reset synchronizers are in no chain.

=======  ===========  ==============  ===================================================================
Chains   Shift clock  Flops a chain   Contents
=======  ===========  ==============  ===================================================================
0 to 7   ``clk``      5,168 or 5,176  chain ``c`` of partitions 0 to 7 in order, 646 or 647 flops in each
8 to 14  ``clk``      1,435 or 1,436  the top's ``clk`` flops
15       ``pclk``     64              the flops of the APB completer
=======  ===========  ==============  ===================================================================

* The ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. Shift
  runs at 100 MHz with ``scan_en`` high, and the functional mode holds
  ``scan_en`` at 0.
* ``scan_en`` opens the partitions' root gates and the top's clock gates.
* The kit's scan flop has only an inverted output, so each link in a chain
  inverts.
* Each scan input enters through a delay cell, because the first flop of a top
  chain can sit behind a clock gate. Each scan output leaves through a buffer
  at its pin.
* The chain order of each level is written with its flow results. It is not
  yet in the hand-off folder.

Our scan check shifted through all chains of both routed netlists in
``signoff-full-7``. The partition has 8 chains of 646 to 647 flops, 5,173 in
all. The top has 16 chains of 64 to 5,176 flops, 51,500 in all, with the
partitions replaced by a shift model of their chains. That model cannot show
in which order the eight copies are threaded. No capture patterns were
generated. In flat hold at FF the scan links between partitions keep
+88.1 ps (``signoff-full-7``).

Power
-----

The 3% drop allowed on each rail is shared as 0.3% in the partition and 2.7%
in the top, because the drops of the two levels add. Each rail has a 16 um
bump on every second M9 strap of its net, 43.2 um apart across the die and
along the strap, with the two rails staggered by half that along the strap.
The outermost straps always get a column, since they lie over the strips of
SRAM banks along the east and west edges. That gives six columns of 15 bumps,
90 bumps a rail. The bump map is generated from the top's M9 straps and
committed as ``signoff/rideau_sched.bumps.toml``, and ``make signoff``
compares it with the routed grid. The IR run feeds each bump at nine points
2 um apart across its width, 810 points a rail.

The static drop below assumes ideal supplies at the partition's M6 pins and
at the bumps (``signoff-full-7``). It is an estimate, because the SRAM power
is assumed. The package and the chip's grid above the bumps are not in it.

========================  ================  ================  =====
Level                     VDD               VSS               Share
========================  ================  ================  =====
partition                 0.219% (1.53 mV)  0.188% (1.32 mV)  0.3%
top, partitions included  2.037% (14.3 mV)  2.049% (14.3 mV)  2.7%
========================  ================  ================  =====

On the workload at TT, sign-off reads 32.6 mW for a partition and 268.2 mW
for the whole design, with each partition counted at its 32.6 mW
(``signoff-full-7``, estimates).

Idle power is the standard-cell power of the workload's idle window as a
share of its full-load window. It comes from gate-level runs of the workload
in the simulator, in four states, with the activity taken as SAIF. The limit
is 15%.

============  ========  =========  =====  ==================
Scope         Idle      Full load  Share  Run
============  ========  =========  =====  ==================
partition 0   0.210 mW  9.620 mW   2.18%  ``signoff-full-7``
whole design  5.664 mW  88.205 mW  6.42%  ``signoff-full-7``
============  ========  =========  =====  ==================

In the same windows the SRAMs draw 0.644 of 15.213 mW in partition 0 and
5.156 of 121.701 mW in the whole design (``signoff-full-7``, estimates). Most
of what the whole design draws at idle is the top's clock tree above its clock
gates and leakage (``checks-5``).

Estimates and open checks
-------------------------

* The kit's SRAM views have a typical corner only. The constraints derate
  their delays by 10% each way and their checks by 10% more at all corners,
  so each path through an SRAM is an estimate, in the partition's views too.
* SRAM power is assumed at 3 mW for each descriptor bank and 2 mW for each
  register file. Power, the idle power of the SRAMs and the IR drop are
  therefore estimates.
* The kit's SRAMs have no layout, so the GDS holds none for the 40 SRAMs.
  DRC and LVS took them as their LEF pins.
* Sign-off's DRC draws a sample of windows, 36 of the partition's 150 and 309
  of the top's 1,541, the same on every run, and it was clean in
  ``signoff-full-7``, as was a second sample of the top drawn with seed 8
  beside that run. Three more samples were clean on the top's layout
  before the crosstalk fixes (``review-1``, ``review-3`` and ``review-4``),
  and the four cover 82 of the partition's windows and about 710 of the
  top's. A fault inside the
  partition can therefore first show at the top, as M4.W.3 did in
  ``signoff-top-2``. Markers in rules that stock blocks also break are not
  judged (20,953 in the partition and 208,044 at the top, ``signoff-full-7``).

* Sign-off does not analyse crosstalk, and the router's own crosstalk repair
  is off at the top, because it added 15,470 buffers that no limit asks for.
  The top's signal wires lie in the spine, channels and end caps, and none
  runs over a partition. With every data net's coupling doubled at SS, ten
  of the top's endpoints miss setup by up to 28.4 ps, and with the couplings
  taken out hold at FF keeps +0.6 ps (run ``crosstalk-4``, the plan, section
  Crosstalk at the top). That bound ignores timing windows. Coupling between
  the top's wires and the partitions' own, and crosstalk inside the
  partitions, are not analysed.

* The kit has no LVS deck, so sign-off's LVS traced the GDS's metal and vias
  to the cells' pins and extracted no device. It found
  no open net (of 28,515 in the partition and 39,133 at the top), no short
  and no missing pin label (``signoff-full-7``). At the top the partitions
  were traced to their pins, and only their own run checks them inside. The
  kit has no antenna rules.
* The equivalence checker compared both levels with ``scan_en`` at 0 only,
  and not at the scan outputs. In the partition's comparison with its RTL, 7
  of 16,050 compare points rest on 20,000 random cycles and not on a proof
  (``signoff-full-7``).
* The activity for power comes from a run without cell delays, so glitch
  power is left out. One set of RC rules serves the slow and the fast corner.
* The whole design has 285,202 cells as placed with taps and end caps, and
  258,439 without, against the requirement of about 226,000. Synthesis gave
  226,948. Eight partitions of 30,046 make 240,368 and the top 44,834
  (``signoff-full-7``). Most of the top's growth after synthesis is 9,551
  hold cells and 4,672 repair buffers. In ``cells-1``, on the top's layout
  of release 1.0 before the crosstalk fixes, 7,369 of its 8,957 hold cells
  were on scan links between flops behind different clock gates, and 841
  repair buffers on ``scan_en`` (the plan, section Sizes and margins). Recovering them needs a rebuild of the top and is open.
