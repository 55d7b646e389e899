Return lane trees and shift-mode hold in the channel partition
=============================================================

Run 28 takes up two open classes of the channel partition of run record 26: the return lanes' clock
insertion, and the shift-mode hold cuts on its functional ports. The partition was built again from
synthesis at commit 716218b with ``make THREADS=4 aiu_chan-final aiu_chan-abstract``. The port
partition and the top were not built again, and their new shift constraints were judged by early runs
on their placed layouts of run 26. Unless named, figures are from the sign-off command.

Return lane trees
-----------------

Each lane's tree was the clock mux, a root buffer, a level of six buffers, 31 inferred RVT clock gates
on the FIFO entries and a buffer behind each gate, with the lane's registers spread over up to 30 x 37
um and the mux of lane 6 about 55 um from its pin. Three changes take it to the mux and one level of
SLVT buffers, which with the top's port buffer in front of the pin makes the two levels that the
design review plans (PR-3):

* synthesis leaves the FIFO entries ungated, so that they keep their multiplexers (660 clock gates
  become 412, and the cells grow by 292 um2);
* the floorplan gives each lane a region by its pins, about 280 um2 for 150 um2 of cells: lanes 1, 3,
  5 and 7 right above their pins (lane 7 under the return buffer column), lanes 0, 2, 4 and 6 in
  narrower regions above those. The regions take the lane's registers, the logic in front of the
  entries and the write pointer, the inverter behind each entry and the lane's port buffers, and hold
  for global placement only, so that repair buffers may stand next to them later;
* the tree builder leaves the lanes alone, and each lane's mux, moved to the lane's centre, drives
  four BUFx16f buffers, each at the centre of about 80 registers. Eight groups, or eight smaller
  buffers, came out 8 to 25 ps later, because they load the mux more.

Insertion from the rx_clk pin in ps, from the clock target script at the slow corner and from the
flow's nominal clock report at the fast corner:

======  ===============  ===============  ===============  ===============
Lane    Slow, before     Slow, after      Fast, before     Fast, after
======  ===============  ===============  ===============  ===============
0       144.5            106.5            89.6             65.0
1       144.0            92.7             91.1             57.5
2       143.7            112.6            90.4             68.4
3       144.3            92.1             89.3             57.0
4       148.2            109.7            91.6             67.2
5       157.5            91.1             98.0             56.3
6       165.6            111.3            103.9            67.6
7       154.3            89.3             96.3             55.1
======  ===============  ===============  ===============  ===============

Every lane now has five clock cells, all SLVT, where it had 63 to 81 with 24 to 33 RVT or LVT, and
its skew is 3 to 7 ps. Lanes 1, 3, 5 and 7 meet the 100 ps. Lanes 0, 2, 4 and 6 miss it by 7 to 13 ps:
their regions start 27 um above the pins, and the longer wire to the mux slows the mux's input edge
(47 ps in the mux against 41 ps). The fclk tree reaches 243.5 ps (233.3 before) with 27.0 ps of skew.
The lanes' capture timing holds at both corners: setup from the rx_data pins +56.4 ps at the slow
corner and +115.2 ps at the fast one, hold +144.8 ps and +150.2 ps.

Shift mode
----------

The shift constraints of the channel partition and the top no longer cut hold on functional ports.
Hold counts from the mean clock arrival on both sides of each boundary, with these minimum delays:

================================================  ==========================================
Ports                                             Minimum
================================================  ==========================================
Partition inputs from the top's scan flops        20 ps: clock-to-output of 22 ps at the
                                                  fast corner, less the 5% early derate
Partition outputs to the top's registers          -10 ps: the registers' 7 ps of hold at the
                                                  fast corner, and 3 ps of margin
Lane and response ports, the top's own ports      0 ps at the top's pins, port buffers not
                                                  counted
Scan ports                                        0 ps, as before
================================================  ==========================================

The partitions' sign-off limits now let those inputs' minimum reach 20 ps in shift mode, and the
early runs of the three levels and the routed partition's constraint checks no longer need the rows
for the port hold cuts. With the real minimums the command, credit and ring ports meet hold at every
corner, and only the lanes' data inputs and the lane trees were left to mend. Two things stood in the
way:

* placement had buffered scan_clk to the eight lane muxes as a plain signal, a chain of three small
  repeaters with up to 160 ps of slew, and the lanes, set level with the fclk tree by the shift stage,
  came out 90 ps behind it at the slow corner once routed. The lane muxes now take a leg of their
  own: a repeater, a buffer at the muxes' centre and one for each row of four lanes;
* the lanes' data inputs count from the mean arrival, which the fclk tree sets, while the fclk
  registers that read the FIFO words had hold to spare. The shift stage now aims the lanes 40 ps
  before the other trees, and repairs the data inputs as if they came 25 ps earlier, which covers
  what the estimate misses on the legs. Those inputs keep over 50 ps of functional setup.

Routing needed a slew margin of 10% in its repair on global routes, because detailed routing took
one FIFO entry's output, which reaches the read multiplexers outside its region, 60 ps over the limit.

=========================  ===================  ===================
Sign-off timing (ps)       Run 26 partition,    Run 28
                           shift ports cut
=========================  ===================  ===================
setup, func, SS            +13.0                +16.6
hold, func, SS             +18.2                +20.5
setup, func, FF            +28.6                +27.4
hold, func, FF             +1.9                 +5.6
hold, shift, SS            +21.7                +22.5
hold, shift, TT            +12.1                +12.1
hold, shift, FF            +6.4                 +4.5
=========================  ===================  ===================

In the flow's own timer the routed partition reads setup +0.6 ps and hold +3.3 ps at the slow corner,
+18.0 ps and +6.1 ps at the fast one (run 26: +7.3, +4.4, +20.9, +6.6), and in shift mode setup
+188.8 ps and hold +22.6 ps at the slow corner, +425.7 ps and +6.1 ps at the fast one. The request
lanes' window margin is +0.6 ps (+4.4 ps before). The reads of the FIFO words into head and next keep
+33.3 ps of shift-mode hold at the fast corner. Cells and macros fill 66.3% of the core (63.9%
before).

Checks
------

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Sign-off slack and electrical, aiu_chan     every item passing
Sign-off sdc, constrained and exceptions    every item passing
Final netlist against the RTL               equivalent
Scan shift, eight chains                    pass, 1,313 and 1,314 flops
CI gate (routed reports of three levels)    pass, seven rows pending as before
Early run, aiu_chan                         partial, every check passing
Early run, aiu_port                         partial, every check passing
Early run, aiu                              partial, every check passing
==========================================  ==========================================

Left open
---------

* Lanes 0, 2, 4 and 6 reach 106.5 to 112.6 ps at the slow corner against 100 ps. More room by their
  pins would need the return buffer column, and with it the ring and scan pins above it, to move up.
* At the top, insertion from the block pin adds the port buffer to these figures; the top was not
  built again on the new views, so it is not measured.
* The top's own ports keep their hold checks in shift mode now, and its shift-mode repair, which runs
  on the routed layout, will see them when the top is built again; its slack was not timed here.
* The port partition's new shift constraints ask its outputs to hold 10 ps past the mean arrival,
  where they asked for 0 before; its layout was not built again.
* The specification's section Return lane trees still describes two levels of buffers after the mux.
