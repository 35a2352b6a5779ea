grt-top-1: first clock tree and global route of the top
=======================================================

What was run
------------

The clock tree, hold repair and global routing of the placement of ``top-place-7``, in two make calls at 4 threads
(``cts-top-1`` saved ``4_cts``, ``grt-top-1`` saved ``5_1_grt``). The top got its own clock tree hooks: the
partitions stay on the clock net as sinks, and the tree builder balances them by the clock tree delays of their
views. The SRAM handling of the partition's hooks does not apply, since the top has no SRAMs. The settings are
otherwise those of the partition: LVT buffers, a skew limit of 30 ps, a slew aim of 60 ps, port budgets read
again behind the tree, setup repair, then hold repair with the delay cells freed and a margin of 10 ps. The two
stages took 21 s and 29 s. They were run once more after a cleanup of the tree hook, with the same figures.

Result
------

::

  [WARNING CTS-0912] The tree of clk has a skew of 17.9 ps, and routing may add 26.0 ps. That passes -max_skew.
  [INFO CTS-0901]  Latency 212.9 - 424.1 ps, skew 211.2 ps, largest slew at a register 57.6 ps, wire 13308 um
  [INFO CTS-0901]  Latency 130.2 - 131.2 ps, skew 1.0 ps, largest slew at a register 17.8 ps, wire 406 um
  clock tree, before repair, slow: setup wns 57.6 ps, hold wns -6.7 ps
  clock tree, before repair, fast: setup wns 299.8 ps, hold wns -12.5 ps
  clock tree, after repair, slow: setup wns 57.6 ps, tns 0.0 ps, hold wns 29.1 ps
  clock tree, after repair, fast: setup wns 287.1 ps, tns 0.0 ps, hold wns 10.0 ps
  corner fast: hold at the macro inputs 71.1 ps, slice[2].scheduler/cfg_data[9]
  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  global route, before repair, slow: setup wns 41.2 ps, hold wns 7.3 ps
  global route, before repair, fast: setup wns 294.4 ps, hold wns -3.5 ps
  [INFO GRT-9010] 56 gcell edges exceed the adjusted capacity by 59 tracks; all have free tracks.
  global route, after repair, slow: setup wns 105.2 ps, tns 0.0 ps, hold wns 30.3 ps
  global route, after repair, fast: setup wns 300.5 ps, tns 0.0 ps, hold wns 10.6 ps
  corner fast: hold at the macro inputs 76.4 ps, slice[6].scheduler/cfg_data[0]

The 212.9 ps of the first CTS-0901 line are the partitions' clock pins, without the trees inside them. The balance
was read from the paths into ``grant_valid`` of each partition at the slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - Early clock
     - Late clock
   * - Partition clock pins, all eight
     - 199 to 204 ps
     - 224 to 229 ps
   * - Port stage registers that drive them
     - 383 to 385 ps
     - 436 to 439 ps
   * - Partition tree in the slow view
     - 152 to 205 ps
     - 199 to 253 ps

So the partitions' registers are clocked with the top's, within the spread of the views' tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-7
     - cts-top-1
     - grt-top-1
   * - Setup WNS / TNS, SS
     - +64.4 / 0 ps
     - +57.6 / 0 ps
     - +105.2 / 0 ps
   * - Hold WNS, SS / FF
     - +28.1 / +11.2 ps
     - +29.1 / +10.0 ps
     - +30.3 / +10.6 ps
   * - Hold at the partition inputs, FF
     -
     - +71.1 ps
     - +76.4 ps
   * - Hold cells in all
     -
     - 375
     - 1,447
   * - Cells with taps
     - 50,915
     - 51,526
     - 67,974 (SLVT 4.6%)
   * - Design area
     - 115182 um2
     - 115232 um2
     - 116596 um2

The area after global routing is the legalizer's movable and fixed area after repair (8,178.46 and
108,417.46 um2); the flow's report of the stage was written before repair. Read again from the saved database,
the global route stage gives +76.5 ps of setup at SS (``cls_valid -> ingress.skid_entry[0][38]``, 9 stages) and
+30.0 / +10.8 ps of hold, against the +105.2 ps of the repair step in its own session.

Diagnosis
---------

With the routed partition's views the tree builder holds the partitions' clock pins about 200 ps ahead of the top's
registers, which is their own insertion delay, and hold across the boundary keeps over 70 ps at FF. The top's own
tree is deep: nine levels and 13.3 mm of wire for 10,056 sinks on a die 666 um tall, with 424 ps of latency.

The repair after global routing changed the netlist more than any stage before it. It buffered 14,146 nets with
15,397 buffers, nearly all of them nets into or over the partitions, whose edges it sharpened, and resized 5,679
cells. Setup fell to -62.9 ps on 46 endpoints (``slice[0].port_stage.answer_word[9]``), and sizing then took it to
+99 ps. Hold repair put in 1,024 more cells. After repair 56 gcell edges are over their adjusted capacity, though with
free tracks on all of them. The congestion report lists 55 places, all of them short of vertical tracks in the
spine between y = 211 and 347 um: 51 in the row of pair 2, and 52 in the west half, beside slice[4].

What failed or was unchecked
----------------------------

Detailed routing, fill, extraction, flat timing across both levels, the shift mode, clock slew and port skew at
the top, IR drop, DRC and LVS were not run. The top has no floorplan check of its own yet. The buffering of the
nets into the partitions should be looked at before detailed routing, as should the port stages' ``answer_word``
registers, which sit in the south end cap, up to 475 um from their partitions' pins.
