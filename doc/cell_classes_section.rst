Cells as placed
~~~~~~~~~~~~~~~

The specification gives about 226,000 cells as placed. Synthesis gives 226,927
(25,538 in the partition and 22,623 in the top), and the routed layouts give
30,046 in the partition and 44,854 in the top, so the top nearly doubles after
synthesis. We sorted every instance of both routed databases into one class by
its name and master, against the level's synthesized netlist (``make
cell-classes``, run cells-1, on the layouts of run signoff-full-3). The names
are those that the flow's steps and our hooks give. An instance in no class or
in two stops the count. Cells as placed are the standard cells with taps and
end caps, as the run records count them. Fill and decap cells, the SRAMs and
the partition copies are not cells as placed.

.. list-table:: Cells by class after routing (run cells-1)
   :header-rows: 1

   * - Class
     - Partition
     - Eight partitions
     - Top
     - Whole design
   * - Logic from synthesis
     - 25,494
     - 203,952
     - 21,634
     - 225,586
   * - Clock gates from synthesis
     - 1
     - 8
     - 979
     - 987
   * - Tie cells
     - 85
     - 680
     - 18
     - 698
   * - Taps
     - 570
     - 4,560
     - 2,007
     - 6,567
   * - End caps
     - 1,912
     - 15,296
     - 4,900
     - 20,196
   * - Port buffers
     - 181
     - 1,448
     - 186
     - 1,634
   * - Scan output buffers
     - 8
     - 64
     - 8
     - 72
   * - Clock tree buffers
     - 105
     - 840
     - 622
     - 1,462
   * - Repair buffers (slew, load, fanout, length)
     - 1,255
     - 10,040
     - 5,543
     - 15,583
   * - Hold cells
     - 435
     - 3,480
     - 8,957
     - 12,437
   * - Cells as placed
     - 30,046
     - 240,368
     - 44,854
     - 285,222
   * - Without taps and end caps
     - 27,564
     - 220,512
     - 37,947
     - 258,459
   * - Fill and decap cells (not counted)
     - 36,992
     - 295,936
     - 108,324
     - 404,260

The partition's clock tree buffers include the six buffers of its SRAM clock
pins. Synthesis' own tie cells are replaced by the flow, which names them after
their loads, so they are counted by master. Of the synthesized instances, 10
tie cells at the top and 33 inverters and 10 tie cells in the partition are
gone from the layouts.

The whole design has 285,222 cells as placed, 1.26 times the 226,000 of the
specification, and 258,459 without taps and end caps. The partition grows by
18% after synthesis. The top grows by 98%, and three classes make that growth.
They are the hold cells (8,957), the repair buffers (5,543) and the taps and
end caps (6,907).

Most of the top's hold cells are on scan links. Of its 8,957 hold cells, 7,369
sit between the inverted output of one scan flop and the scan input of the
next, and 5,893 of those are on links whose two flops are behind different
clock gates. The flow leaves ``scan_en`` free in the functional mode, so that
shift paths get hold repair too, and the top's hold repair keeps 25 ps in hand.
That margin was set for the top's inputs in flat timing, but it applies to
every endpoint. The scan stitch orders the top's flops by location and not by
clock gate, so most links join two gated branches of the tree. The partition
has one gate at its root and keeps 15 ps, and it needed 182 hold cells on the
5,165 links of its chains. At the top the hold repair after the clock tree
stopped at its limit on added cells, after 7,174 (our hook's line is "clock
tree: hold repair added 7174 cells"), and the repair after global routing added
1,783 more. Before that repair the worst hold slack at FF was -15.1 ps, while
8,125 endpoints were under the margin. The crossings from the partitions into
top registers, for which the margin was set, carry 679 hold cells. The top's
hold cells take 549 um2, and those on scan links 450 um2, about 7% of the top's
6,521 um2 of standard cells (run top-route-5).

The top's repair buffers came in during timing-driven global placement, where
the flow repairs slew, load and fanout. 4,941 of its 5,282 rebuffered cells lie
in the spine. 841 are on ``scan_en``, which drives the 10,110 scan flops, the
979 clock gates' test enables and the eight partitions. 1,063 are on the nets
from the partitions' outputs along the spine. The rest are spread over about
2,400 nets, most of them with one to four each. The 25 nets with the most
take 11 to 22 each, on 85 to 250 loads.

The top's 4,900 end caps close both ends of each of its 2,450 rows, and the
partition's 1,912 also close the rows that its macros cut.

Recovery of area and power is open. The table gives what could be recovered,
which is not yet measured.

.. list-table:: Open recovery (run cells-1)
   :header-rows: 1

   * - Cells
     - At most
     - How
   * - Hold cells on the top's scan links
     - 7,369 cells, 450 um2
     - Keep the 25 ps margin for the top's ports and the partition crossings
       only, or stitch each chain within the flops of one clock gate. Both
       rebuild the top from placement or the clock tree.
   * - Repair buffers on ``scan_en`` at the top
     - 841 cells
     - A slower transition limit on ``scan_en``, which is static in the
       functional mode.

The other repair buffers at the top are mostly single buffers on long nets in
the spine, and we see no cheap way to save them. The leakage of these cells was
not measured.
