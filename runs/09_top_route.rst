Top floorplan for routing, scan, clock trees and routing
========================================================

The top (157,348 cells of its own, netlist of commit cb84be6's RTL) was taken from placement through
scan stitching, the clock trees and routing to a merged GDS. The partitions first stood in as the abstract
from their placement and, from the second routing attempt on, as the abstract of the routed partition.
The tool log excerpt "Top routing" holds the layout tool's own lines.

Cause
-----

The placement of run 05 filled the band between the partitions and the join groups at 83% of its
free area, because the outline was sized at 64% of the synthesized area and placement repair then
added 21% to the cells. The worst spot, (42, 304) um, was the mouth of port 0's bank pin channel.
In each 2 x 2 group the two mirrored banks of a row face one 6 um channel, which takes 1,042 pins a
row, and the lower row's channel also carried the upper row's nets. With the outline sized from the
placed area and the channel widened to 16 um, global routing still failed, with 74,569 tracks of
overflow, nearly all of it in the bank groups. At port 2's lower channel 3,176 nets had to cross an
edge that has 2,170 tracks.

Fix
---

The floorplan script now sizes the outline from the scan netlist with a repair allowance of 21% on the
cells, so that the placed top lands at 64% (63.8% measured, 1,614 rows for 1,505). The bank groups
stand flush with the core edges with a 24 um pin channel each, and each group's two rows stand 16 um
apart, so that each row's nets leave sideways too and the join logic sits between them. The metadata
macro moved from between the groups of ports 1 and 2 to the middle of the die right under the groups.
The 10 um channels between the partitions get soft placement blockages below the partitions' ring and
scan pins, because in the second attempt 211 return input registers and 350 hold buffers had filled the
channel between partitions 2 and 3 and its routes overflowed. The join memories are hung one buffer
ahead of their nearest register leaf after the tree is built. On the leaf itself they were clocked up
to 80 ps after the registers, and hold repair strung about ten buffers before each of their data
inputs (20,221 hold buffers in all, against 13,287 now).

=====================================  ==================  ====================  ====================
Figure                                 Run 05              16 um channels        24 um channels
=====================================  ==================  ====================  ====================
Die (um)                               370.2 x 410.7       370.2 x 440.1         370.2 x 440.1
Placed utilization                     71.5%               63.8%                 63.8%
Router violations, placement estimate  24,475              12,351                11,055
Die over 100% at placement             11%                 7%                    7%
Worst spot at placement                137% at (42, 304)   127% at (185, 171)    121% at (177, 303)
Global route overflow (tracks)         not routed          74,569                3,173 (0 edges short)
Die over 100% at global route          not routed          6.1%                  1.3%
=====================================  ==================  ====================  ====================

The remaining overflow of the global route counts against the capacity less the quarter of each layer
that the flow keeps for the detailed router, and no gcell edge lacks real tracks.

Scan and clock trees
--------------------

Eight chains are stitched by location after global placement. Each runs through about 7,572 of the
top's flops in 10 um strips, then a lockup latch, then partitions 0 to 3. Chain 0 starts with the
ring_clk flops (about 530) and has a second latch where it passes to fclk. The chain order stands in
``build/aiu/reports/scan_chains.txt``. scan_en is driven by a buffer tree from the electrical repair.

The fclk tree has 60,057 sinks and 6,400 to 7,100 buffers, balanced to the partitions' flops by
their internal latency (268 ps at the slow corner in the first views). The builder puts the tree's own
skew at 46 ps with the first views and 61 ps with the current ones. The spread that the timer reads
at the slow corner is wider (174 to 196 ps after routing), because it includes 5% OCV and the
memories, which come one buffer early on purpose. ring_clk has a tree of 44 buffers. scan_clk, which
is declared for the tree build alone because the functional constraints do not time it, gets 19
buffers to the two root muxes and the four partitions.

Timing and routing
------------------

The route stage routes signals on M2 to M7 (M1 holds only the cells' pins) and fills the rows with
decap and filler cells of all three thresholds before detailed routing. Repairs on the global routes
are left out. Hold repair there added 16,348 buffers, most of them in the rows next to the memories'
pins, and the incremental route then failed with 20% of the die over its tracks. Detailed routing ends
with no violation in both routes (39,509 and 35,318 after the first pass), with no wire on M1 or above
M7. The kit states no antenna rules, and the antenna check finds nothing. No signal net is unrouted and
every supply pin is connected.

Timing below is the flow's own, on extracted parasitics, with both corners in one session and scan_en
held low. The first column is the route with the routed partition's first views, the second the
same flow run again after the partition's views were rewritten (170.91 to 171.72 um tall). Hold in
fclk is met at both corners. The only hold misses are the request lane outputs against their
forwarded clocks, which pass straight from the partitions to the pins.

=====================================  =====================  =====================
Figure (after routing)                 First views            Current views
=====================================  =====================  =====================
Global route overflow (tracks)         3,173                  11,364
Die over 100% at global route          1.3%                   3.8%
Router violations                      0                      0
Wire length                            3.56 m                 3.48 m
Hold buffers from the tree stage       13,287                 16,153
Setup WNS slow, all ends               -428.7 ps (scan_out)   -473.7 ps (scan_out)
Setup WNS slow, register ends          -308.9 ps              -462.8 ps
Setup TNS slow                         -515.2 ns              -335.7 ns
Setup WNS fast, register ends          -8.5 ps                +2.1 ps
Hold WNS fclk, slow and fast           +6.0 and +0.1 ps       +4.4 and +0.9 ps
Hold WNS request lanes, slow and fast  -39.1 and -7.6 ps      -44.7 and -7.7 ps
fclk insertion, slow                   372 to 580 ps          419 to 627 ps
fclk insertion, fast                   246 to 377 ps          278 to 421 ps
Slew over the 320 ps limit             15 pins                none
Top utilization (floorplan check)      68.2%                  67.4%
=====================================  =====================  =====================

Neither global route has a gcell edge short of its real tracks. The fclk insertion includes the
partitions' internal latency, OCV and the duty-cycle allowance on the falling edge, and stays inside
the 640 ps budget.

With the current views the worst register path ends at ``u_req.idle``, which gathers the partitions'
idle outputs, and the next ones end in the response merges (``u_ret.g_port[1].u_merge.o_beat``), where
the RTL's pipeline changes are aimed. Placement now reports -7.5 ns on the scan outputs. That figure
comes from the routed partition's view read with the clock net still unbuffered, and it is gone once
the tree is built.

Sign-off slack and electrical
-----------------------------

``signoff run signoff/aiu.toml --only slack,electrical -j 4`` ran on the first routed DEF and finished
in 43 minutes, the slow-corner functional audit included (about 11 minutes of it). It fails both
groups, with these worst items:

=======================  ==============  =====================================================
Item                     Slack           Worst path
=======================  ==============  =====================================================
setup, func, SS          -353.6 ps       ``scan5_lockup1/Q`` to ``u_chan0/scan_in[5]``
output setup, func, SS   -436.4 ps       ``u_chan3/scan_out[1]`` to ``scan_out[1]``
hold, func, SS           -17.3 ps        ``req0_addr[31]`` to ``u_req.g_port[0].u_port.skid[46]``
output hold, func, SS    -28.7 ps        ``u_chan0/tx_data1[17]`` to ``ch0_tx_data1[17]``
hold, func, FF           -10.2 ps        ``rsp0_ready`` to ``u_ret.g_port[0].u_merge.o_beat[226]``
hold, shift, SS          -36.2 ps        ``req0_addr[31]`` to ``u_req.g_port[0].u_port.skid[46]``
hold, shift, FF          -30.7 ps        ``scan_in[0]`` to ``u_cfg.u_node.write_shift[50]`` (SI)
slew, SS                 3 pins          ``rebuffer35584/A`` at 347 ps against 320
port buffers             2,596 ports     such as ``ch0_rx_data0[0]``, joined to a partition pin
=======================  ==============  =====================================================

7,213 of 133,482 functional endpoints miss setup at the slow corner (-350.9 ns in all). The flow's
own setup figures on the same DEF were within 12 ps of these (-347.4 ps into ``u_chan0/scan_in[5]``,
-424.7 ps at ``scan_out[1]``). Its hold figure for ``req0_addr[31]`` read +21.6 ps against sign-off's
-17.3 ps, so the flow does not see the input ports' hold misses, and it does not time shift mode at
all. The current build was not run through sign-off.

Open points
-----------

- The scan ports and the partitions' scan inputs are timed in functional mode against fclk. From
  partition 3's east edge to the scan_out pins on the west edge the budget of 300 ps cannot be met
  (-436 ps), and the half-cycle path through each chain's last lockup latch into partition 0 misses
  by up to 354 ps. Both paths only carry data in shift mode. The functional constraints on these
  ports need to be settled in the constraints and in the port budgets of the sign-off configuration,
  which this run left as they were. Chain 0 also enters the ring_clk flops straight from scan_in[0],
  which puts an fclk input on a ring_clk flop, and that path misses hold in shift mode.
- Hold into the input ports' first registers is not met: by up to 17 ps in functional mode, where the
  flow read it as met, and by up to 36 ps in shift mode, which the flow does not time.
- The request lane outputs miss hold against their forwarded clocks by up to 29 ps in sign-off at
  the slow corner (45 ps in the flow, with both corners loaded). Their nets join the partitions' pins
  directly, so the window has to be met inside the partition. The lane report was not run here.
- Sign-off's port buffer item fails on 2,596 ports, the lane ports among them, which have no buffer
  at the top by design because each partition covers the room where its buffer would stand.
- Hold repair at the tree stage adds 13,000 to 16,000 buffers, mostly on the scan inputs of flops
  whose neighbour in the chain sits on another leaf. Ordering each chain by clock leaf after the tree
  would remove most of them.
- With the repairs on the global routes left out, nothing repairs slew after routing. The first route
  left 15 pins over the limit and the second none, so an electrical repair with an incremental route
  is still to be written.
- Static IR drop was not run. The bump sites in the sign-off configuration are a model on a 40 um grid
  and stand on the current outline.
- The top's GDS merges the partition's GDS as it stood before its views were last rewritten, so it is
  to be merged again once the partition's final GDS is rebuilt.
