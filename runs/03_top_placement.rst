Top placed at full size, without clock gating
=============================================

The top (226,919 cells of its own, RTL of commit d125b86, partitions as
abstracts from their placement stage) was floorplanned at 370.2 x 439.3 um,
taller than the planned 320 um because of its size, and placed with timing at
the slow corner.

==========================  =============
Figure                      Value
==========================  =============
Utilization after repair    72.8% (83% in the placer's area report)
WNS, fclk                   -683 ps
TNS                         -2,055 ns
Long-wire repair buffers    6,912
==========================  =============

The worst path runs from port 3's request select to
``u_req.r4_wdata0[483]``: the write data of four ports is multiplexed into each
channel's transport register across the die, through 13 weak repeaters. The
lane ports at the partition boundary read -340 to -480 ps (request) and -60 to
-106 ps (return) against the partition's placement-stage timing model, which
means little before the clock trees.

The size is the cause of most of this (run 01): at 64% the top's own area
needs a die taller than the architecture's. Clock gating in synthesis and a
floorplan for the new size follow in run 05.
