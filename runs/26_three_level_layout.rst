First layouts of the three levels
=================================

Run 26 takes the three-level design of run record 25 (OUTSTANDING 32, five return credits) through
layout: both partitions to routed GDS and views, and the top to its final routed layout. Unless named,
figures are at commit a9c83e4, from the flow's own timer at the slow corner with 5% OCV and the
specification's uncertainty, in a build from an empty folder (both partitions at 4 threads, the top's
stages at 8; the top's routing gave the same figures at 4 threads).

Port partition
--------------

The port partition is new. Its four join banks form one 2 x 2 group flush with the west and east core
edges, mirrored in pairs about a pin channel in the middle, with the returns and credits on the south
edge, the response port on the north edge and the request-side and status pins on M4 on the west edge.
Signals route on M1 to M5 and the supply straps and pins are on M6.

=================================  ======================  ======================  =====================
Outline                            Width of the channel    First-pass router       Result
=================================  ======================  ======================  =====================
84 um (as the pins allow)          15 um                   up to 631% of tracks    not routed
100 um, 890 rows, 4 credits        31 um                   16,830 violations       0 violations
100 um, 890 rows, 5 credits        31 um                   not read                10,940 left
100 um, 920 rows, 5 credits        31 um                   96,522 violations       25,719 left
106 um, 900 rows, 5 credits,       37 um                   18,657 violations       0 violations,
rows 7 um from the pin edges                                                       +3.5 ps setup
106 um, 866 rows (64%)             37 um                   not read                1 left, -58.0 ps
=================================  ======================  ======================  =====================

The fifth return credit adds four entries of 281 bits to the port return buffer, and its cells
crowded the banks' pin escapes at the channel's edges. The outline kept is 105.948 x 245.160 um, where
the routed cells and macros fill 61.5% of the core against the target of 63 to 69%, listed in
``signoff/pending``.

=========================  ==============  ==============
Routed partition           aiu_chan        aiu_port
=========================  ==============  ==============
Setup, slow                +7.3 ps         +3.5 ps
Hold, slow                 +4.4 ps         +25.5 ps
Setup, fast                +20.9 ps        +118.4 ps
Hold, fast                 +6.6 ps         +12.1 ps
Router violations          0               0
Utilization                63.9%           61.5%, open
=========================  ==============  ==============

The port partition's final netlist was proved equal to its RTL, and its eight chains of 1,927 and
1,928 flops shift clean in simulation. Its clock tree reaches 256 to 280 ps inside, against about 229
ps in the channel partition, where the specification asks for the same within 20 ps. That is open.

Top
---

The four port partitions stand in a row along the north edge, each under its crossbar pins, and the
channel partitions in their row on the south edge, with a band between them. 2,508 crossbar wires
cross the die's centre line (four return buses of 282 and four request buses of 345), which need 41 um
of M2, M4 and M6 at full use. Global routes then set the band's height: 384,000 tracks of overflow at
320 rows, 94,000 at 400 and 49,000 at 440, and at 440 rows (118.8 um) no gcell edge short once each
request input runs from its port buffer at the north pins to one landing buffer at the foot of its
port partition, and repair is kept off that run. The die is 481.356 x 571.590 um. The top's own cells
and macro fill 12.6% of its own area when placed, against 64%, because the partition rows, their channels, the
port buffer strips and the band for the crossing wires make up the rest; that miss is listed.

=====================  =====================================================================
Stage                  Figures
=====================  =====================================================================
Synthesis              50,682 cells, 19,147 registers, the clock estimated 175 ps short
Placement              fclk group -715.9 ps with ideal clocks
Clock tree             2,507 clock buffers; setup -289.2 ps (TNS -223.5 ns); hold +3.5 ps
Global route           no edge short of tracks, 3.0% of the die over 100%; setup -424.9 ps
                       (TNS -299 ns), fast -68.4 ps; hold -19.1 ps slow, -32.5 ps fast
Routed, final          0 router violations; setup -339.3 ps (TNS -247.2 ns), fast -15.1 ps
                       (TNS -24.0 ps); hold +6.8 ps slow, +4.8 ps fast; 54 unconstrained
                       endpoints, all listed
=====================  =====================================================================

The top's final netlist was proved equal to the RTL with both partitions as boxes, and the scan shift
through the whole design passes: each of the eight chains runs through the top's own flops, channel
partitions 0 to 3 and port partitions 0 to 3, 15,350 to 15,361 flops long. The top's own cells and
macro fill 13.0% of its own area on the routed layout.

The partitions' fclk pins are clocked at 305 to 380 ps, against the 200 ps budget, and the falling
edge 27 to 37 ps after the rising one. The registers facing the crossbar ports are within about 17 ps
of the top's mean arrival.

The worst paths are RTL paths more than placement: each port's slot allocator holds about 620 ps of
logic, the status read gathers the metadata macro and all four port partitions' counters into one
register, a single return transport register per channel drives all four port partitions up to about
400 um away (-425 ps at ``u_port0/ret3_*``), and the top's idle flag and the request arbiters miss too.
Those are the next round's work. Detailed routing took about five minutes and closed, so the top is
taken through routing in CI, with its slack listed.

The grid carries M7 straps onto both kinds of partition's M6 pins and M8 and M9 straps 2.0 um wide
every 6.0 um over the whole die. Along a strap the drop scales with pitch over width, from 20/1.6 to
6/2, so the 7.2% of run record 23 would fall to about 1.7%, still over the top's 1.5%. That is an
estimate; no IR run was made.

Mutation checks
---------------

On the bench of commit 2b014be, with the error-record sweep of port 0 in ``+test=link_errors``, the
port partition's check catches 29 of 30 drawn mutants and 20 of 20 control ones (it caught 23 and 17
on the bench before the sweep). Its one survivor, a bit of a slot's good mask on the side taken only
when the arriving sector has failed, cannot change any outcome. The top's check catches 25 of 30
drawn mutants (83.3%, against 85%) and 16 of 20 control ones. It caught 26 drawn on the bench before
the reset cases were added; the new survivor is the first stage of an rx lane's write-pointer
synchronizer, which is listed and not yet analysed.

What was not run
----------------

No whole sign-off run of any level on these layouts, no IR run, no flat timing, no lane report and no
clock targets script. The early runs on the placed partitions and top, and the CI gate on the routed
reports, were run. The port partition's abstract blocks all of M6, so the top does not cross it on M6 as
the specification plans, and the port partition's west pins stand at the north end of the west edge,
about 200 um from the band.
