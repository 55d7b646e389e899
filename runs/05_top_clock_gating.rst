Top with clock gating and guided transport registers
====================================================

Both levels were synthesized with clock gating (enables of eight bits or more
behind one ICG cell, the test enables tied to ``scan_en`` in the scan step) at
commit 53d40ca's scripts, and the top's transport registers were given
placement regions: R4 in the middle of the band between the partitions and the
join groups, each channel's R5 just above its partition. Repair buffers were
limited to SLVT, and the lane ports get no port buffer. The tool log excerpt
"Top placement with clock gating" holds the path listings.

======================  ====================  ====================
Figure                  Run 03                This run
======================  ====================  ====================
Top cells (own)         226,919               157,348
Partition cells         41,484                34,474
Top outline (um)        370.2 x 439.3         370.2 x 410.7
Partition outline (um)  84.0 x 178.2          84.0 x 170.9
Top WNS (ps)            -683                  -613
Top TNS (ns)            -2,055                -506
Top utilization         72.8%                 71.5%
Partition WNS (ps)      -59.9                 -59.0 (fclk -20.5)
======================  ====================  ====================

The write-data crossing into R4 improved to -297 ps. Its select fans out to
1,280 multiplexer inputs and reaches the store's 5:1 multiplexer after 380 ps;
a register after each port's store read (1,152 flip-flops, one more request
cycle) would leave about 470 ps of the 606 available. The worst path is now in
the join: ``u_ret.g_port[1].u_join.head[267]`` to ``slot_arrived[5][1]``, 10
gates and 25 buffers, eleven of them in two repair strings on long nets. Both
need RTL changes, which were not made in this run.

The top's utilization misses the 63 to 69% window of the floorplan check
because repair and port buffers add about 12% to the cell area. Global routing
of this placement is predicted to route, with 11% of the die asking for more
than 100% of its tracks. The placed netlists of both levels were proved equal
to the RTL. The early sign-off run of the top had not finished when this was
written.
