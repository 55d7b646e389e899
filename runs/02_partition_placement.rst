Partition placed at full size
=============================

The partition (41,484 cells, RTL of commit 88fc720) was floorplanned at
83.97 x 178.2 um, with the five staging register files in a column on the west
side mirrored to face the logic and the five return buffer register files on the
east side, scan flip-flops swapped in, and placed with timing at the slow corner
(5% OCV, 20 ps setup uncertainty, ideal clocks). It placed at 66.6%.

=================================  ==========  ==========  ===========
Path group                         WNS (ps)    TNS (ns)    Endpoints
=================================  ==========  ==========  ===========
tx_fwd0..7 (request lane outputs)  -59.9       -17.0       336
rx_lane0..7 (FIFO entries)         -31         -3.5        371
fclk                               -25         -0.15       16
=================================  ==========  ==========  ===========

The request-lane misses are an artefact of ideal clocks: the forwarded clock
carries no delay yet, while the data carries clock-to-output, the scan flop's
inverter and the port buffer (about 100 ps). The window is decided at the clock
tree, where the forwarded clock's branch is padded to the data. The return-lane
misses come from FIFO entries placed up to 80 um from their pins; the lane
clock's insertion should cover them, and a placement region that pulled them to
the pins made congestion worse and timing 15 ps worse, so it was dropped.

The fclk paths are within 4% of the period. The worst is the flit builder's
check-bit XOR tree (``u_tx.u_build.payload[86]``), with an undersized inverter on
12.5 fF, then the decoder's parity (-20 ps); both are for repair after the tree.

The eight clock gates and inverters of the request lanes are fixed above their
own ``tx_clk`` pins. Left to the placer they piled up near the west edge, and
lane 7's clock had 35 um more wire than its data.

Global routing estimate: routable, the tightest spot asks for 116% of the tracks
and 4% of the die for over 100%.

Not done here: the clock trees, lane clock padding, scan stitching, routing.
