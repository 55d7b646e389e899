Port partition layout: abstract, side pins, clock tree and outline
===================================================================

Run 27 takes the port partition of run record 26 through four changes to its layout: an abstract that
leaves M6 to the top between the supply straps, the side pins at the south end of the west edge, an
fclk tree as deep as the channel partition's, and a shorter outline. Unless named, figures are from
the flow's own timer at the slow corner with 5% OCV and the specification's uncertainty, in a build
at 4 threads from the synthesized netlist of run 26, at commit 62fde8e. Clock insertion is nominal,
without derates, on the routed and extracted layout, at every register and memory clock pin.

Results
-------

==========================  ===========================  ===========================
Port partition              Run 26                       Run 27
==========================  ===========================  ===========================
Outline                     105.948 x 245.160 um         105.948 x 235.980 um
                            (900 rows)                   (866 rows)
Utilization                 61.5%                        62.7%, open
Setup, slow                 +3.5 ps                      +5.5 ps
Setup, fast                 +118.4 ps                    +108.0 ps
Hold, slow                  +25.5 ps                     +22.2 ps
Hold, fast                  +12.1 ps                     +5.0 ps
Router violations           0                            0
fclk insertion              247.4 to 286.6 ps            206.0 to 240.1 ps
                            (mean 259.8)                 (mean 220.0)
M6 in the abstract          blocked over the die         109 straps
==========================  ===========================  ===========================

The channel partition's tree on its layout of run 26 reaches 205.5 to 234.3 ps (mean 218.5), so the
two kinds now lie within 6 ps of each other at the latest register, where they were 52 ps apart. The
skew inside the port partition is 34.1 ps against 60. Hold at the fast corner is met with +5.0 ps,
no more than the margin that the repair after the clock tree aims at, where run 26 kept +12.1 ps.

The final netlist was proved equal to the RTL, and its eight chains shift clean in simulation. The
CI gate on the partition's routed reports passes with the rows of ``signoff/pending``.

Abstract
--------

The abstract writer blocks every layer that holds a shape over the whole die, which closed M6 to the
top, although the partition has only its supply straps there. The flow now writes the abstract as
before and then replaces the M6 obstruction with the straps themselves, 109 rectangles of 0.288 um
in pairs (VSS and VDD 0.096 um apart) every 4.32 um, which leaves 3.648 um between pairs for the top's
trunks. M1 to M5 stay blocked whole. The obstructions of the LEF on M5 and M6 now read::

    LAYER M5 ;
     RECT  0 0 105.948 235.98 ;
    LAYER M6 ;
     RECT  1.08 1.436 104.868 1.724 ;
     RECT  1.08 1.82 104.868 2.108 ;
     RECT  1.08 5.756 104.868 6.044 ;
     ...
     RECT  1.08 230.78 104.868 231.068 ;
     RECT  1.08 234.716 104.868 235.004 ;

West pins
---------

The 177 pins of slot allocation, records, status, reset and test moved from the north end of the
west edge to its south end, facing the top's band, and the scan outputs to the south end of the east
edge. The sides are unchanged. Placed freely, their registers and logic followed the pins south, and
the nets up to the tracker and the response merge crossed the pin channel, whose lower half was
already full. Placement then foretold 54,669 first-pass router violations, against 18,657 with the
pins in the north. With the 163 registers behind the allocation, record and status pins held in the band
above the group, it foretold 34,612, and the partition routed with no violation. The pins' budgets
are unchanged, since each long wire lies between a pin's port buffer and its register.

Clock tree
----------

On the layout of run 26 the tree builder's own estimate was 262.1 to 281.7 ps, and none of its
settings brought it down much.

==========================================  ======================
Tree on the placement of run 26             Estimated latency, ps
==========================================  ======================
As in run 26: clusters of 24 within 30 um   262.1 to 281.7
Clusters of 40 within 40 um                 256.6 to 285.9
Buffers at most 120 um apart                262.1 to 281.7
Buffers at most 60 um apart                 280.5 to 303.1
Buffers at most 25 um apart                 330.4 to 364.1
BUFx16f and BUFx24 among the tree's cells   263.9 to 298.6
Clock wires estimated on M2 to M6           259.4 to 276.7
SLVT clock gates                            244.3 to 264.3
SLVT clock gates, slew aim of 25 ps         268.2 to 287.6
SLVT clock gates, clusters of 16 in 20 um   270.0 to 293.6
==========================================  ======================

The tree is balanced, so its depth is set by its slowest branches. Synthesis maps the 1,124 clock
gates that it infers to the RVT ICGx2, about 11,500 of the 15,400 registers hang behind them, and
each adds 27 to 42 ps. The flow now gives them the SLVT cell of the same footprint before the tree is
built, which took 18 ps off on the same placement. The rest of the depth is the partition's height.
fclk enters at the middle of the south edge, the bank group fills the middle of the die, and the
registers lie in the bands above and below it, so the farthest register of run 26 lay about 300 um
of wire from the pin, against about 230 um in the channel partition, whose pin is at the middle of
its north edge. The two other changes shortened that way. Placement puts the clock mux beside its
select and scan clock pins, which stood at the north end of the west edge, and the tree builder
left it at mid-height, 127 um from the fclk pin. With those pins at the south end it starts in the
south and ends just below the group, 67 um from the pin, and the routed root buffer's output comes
at 75.9 ps instead of 95.0 ps. On that layout the estimate was 222.0 to 244.0 ps at 900 rows and
211.7 to 233.8 ps at 866 rows.

The clock wires of run 26 lay 5,754 um on M2, 8,238 on M3, 9,426 on M4 and 4,734 on M5, while the
estimates count them as M5. Global routes with the clocks on M4 and M5 alone came 6 ps earlier on
average than on M2 to M5, which is too little to take from the signals.

The tree's depth varies with the placement. Over the outlines tried in this run the estimate ranged
from 211.3 to 253.7 ps at the earliest register, and on one of them the tree builder gave the clock
mux the LVT cell.

Outline
-------

At 866 rows and 106 um, in run 26's layout, the router left one violation: a V4 cut spacing at the
pin edge of bank 2 (``u_join.g_bank[2]``, at x 34.34 um, y 152.86 um) between the vias of its
``wd_in[22]`` and ``wd_in[23]`` nets, and setup fell to -58.0 ps on the bank write data and the
error queue. With the pins and the tree of this run the same outline routes clean with +5.5 ps, but
fewer repair cells leave 62.7%.

=========================  ============  ===================  ==============================
Outline                    Channel       Utilization          Result
=========================  ============  ===================  ==============================
106 um, 900 rows           37.3 um       61% at routing       0 violations, -5.0 ps
106 um, 866 rows           37.3 um       62.7%                0 violations, +5.5 ps
106 um, 862 rows           37.3 um       not reached          56,907 left after three rounds
106 um, 858 rows           37.3 um       64.0%                0 violations, -16.5 ps
106 um, 848 rows           37.3 um       64.1%                0 violations, -146.6 ps
105 um, 866 rows           36.3 um       not reached          2,072 left, not extracted
104 um, 866 rows           35.3 um       not reached          51,577 left after three rounds
110 um, 834 rows           41.3 um       not reached          86,941 foretold, not routed
=========================  ============  ===================  ==============================

At 858 rows the routed layout missed setup by 58.5 ps, and its repair left 16.5 ps on the response
merge, the error queue, the join arrivals and the return inputs. At 848 rows the layout met setup
within 7.1 ps after routing, and the routed repair in shift mode then laid hold buffers on long wires
at the return inputs, which took setup to -146.6 ps. With more rounds of the routed repair, 858 rows
ended at the same -16.5 ps, since the second round gained too little to keep, and with rounds kept
for any gain at -15.4 ps. The channel sets the
width, and the rows cannot go below 866 with the partition's repair as it stands, so the outline is
105.948 x 235.980 um (25,002 um2 of die) at 62.7%, just below the floorplan's 63 to 69%, and
``aiu_port_floorplan`` stays in ``signoff/pending``. The row of four port partitions keeps its width, and the top gets 9.2 um of
height back.

Port buffer on rsp_ready
------------------------

The whole sign-off run of the partition of run 26 failed its electrical check on one port:
``rsp_ready`` met logic with no port buffer, because timing repair after the tree had taken the
buffer off this late input. The placement stage now holds the pin's net once the port buffers are
in. Built again from placement at commit 348e7db, the partition keeps a BUFx6f on the pin and routes
with 0 violations, setup +0.7 ps and hold +28.1 ps at the slow corner, and hold +11.0 ps at the fast
one. These views are the ones the top reads next.

What was not run
----------------

No whole sign-off run and no IR run of the partition, and the top has not been built on the new
views. Cell padding in the channel was not tried.
