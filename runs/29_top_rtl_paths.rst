RTL paths of the top
====================

Run 29 mends the RTL paths that left the routed top of run record 26 at -339.3 ps, and then holds the
logic that the changes move to boxes in the band where the placer had left it far from its use. Both
partitions are their layouts of run 26, and the top's stages ran at 4 threads. The top was placed
again at commit af08753 first and gave run 26's figures to the tenth of a ps at the clock tree and at
global route, so those stand as the figures before. The figures after are at commit 4d60cd2, from
the flow's own timer at the slow corner with 5% OCV and the specification's uncertainty.

RTL
---

Each change is a commit of its own, and the bench passed after each with 190.9 GB/s. The slacks are
the worst of each group of paths at global route, before at commit af08753 and after at 4d60cd2.

===========================================  ======================================  =======  =======
Change                                       Paths                                   Before   After
===========================================  ======================================  =======  =======
Slot allocator, next slot from registers     slot_free to R2 and ``alloc_slot``      -210.9   -204.0
R1 keeps both hashes and both compares       R0 to the request class and route       -362.9   -109.2
Arbiter requests from registers              requests to the arbiters' credits       -260.0   -78.9
                                             grants to ``r2_head``                   -250.1   -108.3
Return transport copy for each port          transport register to a port partition  -424.9   -191.2
Joined returns counted from the copies       returns to the request side's count     -156.4   -110.9
Status reads across the band                 macro and counters to the answer        -256.7   -165.6
Error records through an input register      record pins to the metadata macro       -230.1   -112.5
Idle per port                                port flags to the top's idle            -371.4   -90.1
===========================================  ======================================  =======  =======

The allocator's after figure is its new path, from the freed slot's register to the prepared choice.
The write data landing register came in after the first run with the other changes, where the
crossbar's write data missed the store by 171.0 ps; at 4d60cd2 the store misses from the landing
register by 94.7 ps. The record credits' second register came in after the clock tree of an earlier
placement showed the credit pins missed by 173.0 ps.

Placement
---------

The changes moved work between registers, and the placer then put much of it where it did not
belong. Without boxes the ports' configuration copies and R1 stood beside the shared configuration
registers at the west end of the band, the allocators of ports 1 and 2 up the channels beside their
port partitions, and with the front-end boxes taken out again the allocator missed by 624 ps at
global route. Three kinds of box are kept: each return transport copy between its channel and its
port, each port's front end with the logic in front of its registers under its port partition, and
the record registers beside the metadata macro. Boxes for the arbiters, and for R4 with its
multiplexers, left more wires across the middle of the die than it has tracks, and global routing
stopped; neither is kept.

Stages
------

=====================  ==========================================  ==========================================
Stage                  Before (af08753, run 26)                    After (4d60cd2)
=====================  ==========================================  ==========================================
Synthesis              50,682 cells, 19,147 registers              63,861 cells, 24,635 registers
Clock tree             -289.2 ps (TNS -223.5 ns), fast -92.6 ps;   -198.5 ps (TNS -72.4 ns), fast -63.3 ps;
                       hold +3.5 ps, fast +1.1 ps                  hold +6.7 ps, fast +3.1 ps
Global route           -424.9 ps (TNS -298.9 ns), fast -68.4 ps;   -355.0 ps (TNS -189.9 ns), fast +3.5 ps;
                       hold -19.1 ps, fast -32.5 ps; 3.0% of the   hold -75.9 ps, fast -71.5 ps; 4.8% of the
                       die over 100%                               die over 100%
Routed                 -339.3 ps (TNS -247.2 ns), fast -15.1 ps;   -337.3 ps (TNS -118.6 ns), fast -5.5 ps
                       hold +6.8 ps, fast +4.8 ps; 0 violations    (TNS -2.2 ns); hold -14.1 ps, fast +2.2
                                                                   ps; 18 shorts, so no final stage
=====================  ==========================================  ==========================================

The routed figures after are from the shift stage's layout, extracted with its shorts kept, in a
session of its own, since the flow's extraction stops on them and the final stage did not run. The
detailed router left 137 violations after 23 rounds, where run 26 closed in about five minutes, and
the routed repairs brought them to 18 shorts, all at the west edge of the R4 box (x = 170 um), where
the R3 copies of ports 0 and 1 enter it. Two more passes of the router on that layout, outside the
flow, left 14.

The routed worst paths are no longer those of run 26. They are the ports' configuration copies from
the shared configuration registers (-337.3 ps), which the front-end boxes now hold up to 400 um from
them, R3's copies to R4 (-229.0 ps), the prepared slot choice (-175.8 ps), and the request registers'
refill from R2 and R1 (-153.6 to -168.7 ps). Hold misses at the slow corner on the landing registers
of port 2 (-14.1 ps). At global route an intermediate placement, with the front-end boxes but the
hold registers in the macro's strip and before the record credits' second register, gave -291.3 ps
(TNS -157.6 ns) and +11.3 ps at the fast corner, so small changes to the netlist or the boxes move
the worst slack by up to 60 ps.

The top's own cells grew by 13,179 to 63,861 in synthesis, 6,139 under the locked 70,000. The return
copies add 3,384 flops, and each request port, synthesized alone, grows from 8,831 to 10,839 cells
with its landing registers, the allocator's prefixes and registers and R1's registers.

Bench
-----

``signoff run signoff/aiu.toml --only bench``: 49 of 49 items, 190.9 GB/s sustained (unchanged),
179.3 GB/s uniform, 48.0 GB/s for a port fed by two channels. The bypass probes read 14.74, 14.66,
14.46 and 14.03 cycles from the return flit at the rx pins to ``rsp_valid``, as before, since the
transport copy is one register as the single one was. ``make xcheck assertions-bad`` passes. The
top's netlists at global route and after the routed repairs of the shift stage were proved equal to
the RTL with both partitions as boxes.

Left open
---------

The routed top has 18 shorts at R4's west edge, and the flow stops at the shift stage's extraction.
The configuration copies need a way to cross the band in two steps that keeps a request taken in the
cycle after a commit on the new values, and R3's copies want a place between their store and R4. The
clock tree reaches the partitions' fclk pins at 338 to 412 ps, later than the 305 to 380 ps of run
26.
