The routed top without shorts
=============================

Run 30 takes the top of run record 29 to a routed layout with no router violation and through its
final stage. It starts from that round's RTL merged with the main line, so both partitions are the
new builds (the port partition of run record 27 and the channel partition of run record 28) and the
top's global route has its electrical repair. The top was built from synthesis with
``make THREADS=4 aiu-final``, the partitions' views held by make's ``-o``. Figures are from the
flow's own timer at the slow corner with 5% OCV and the specification's uncertainty.

Configuration copies
--------------------

Each port's copy of the active configuration missed by 337.3 ps in run record 29, on a wire of up
to 400 um from the shared registers to the copy in the port's front end. The copy now takes its
value through a relay register on the way, so it follows a commit two cycles late instead of one.
A request accepted in the commit cycle or the cycle after it is then hashed whole with the old
configuration, which the interface allows, since each request must only be hashed whole with one
of the two (Loupe-AIU interface, Meeting on one resource). The specification's request pipeline
says so. The shared registers are held above the middle of R4's box during global placement, and
each port's relays a third of the way from there to its port partition. Neither wire is among the
failing paths any more.

Shorts at R4
------------

The 18 shorts of run record 29 stood along the west edge of R4's box, where the congestion map had
its hottest squares (up to 317 congested gcells in one 10 um square, at x = 160 to 170 um). As a
region the box kept every other cell out during global placement, so the multiplexers in front of
R4 and their repair buffers piled up against its edges: 526 cells stood in the 2 um strip just
outside the west edge. R4 is now held in four slices of the same box, one for each channel from west
to east, spread over every few rows during global placement and freed for legalization, and the
multiplexers stand among its registers. The detailed router closes with 0 violations in about two
minutes, where it took 25 minutes and 23 rounds before.

Electrical repair on global routes
----------------------------------

The merged global-route stage repairs the nets within a tenth of a slew or load limit. On this top
it first strung buffers 5 to 10 um apart along the R3 copies' wires to R4, of every threshold, and
global route fell from -221.4 to -534.6 ps. With SLVT repeaters alone it read -331.8 ps, and the
routed top -251.9 ps. The stage now leaves the nets whose driver has under 100 ps of setup slack to
the routed repair, which buffers them for timing.

======================================  ==========  ==========  ===================
Global-route repair                     Groute      Routed      Pins past a limit
======================================  ==========  ==========  ===================
None, relays halfway                    -221.4      -127.6      282
Every near-limit net, all thresholds    -534.6      not routed  not routed
Every near-limit net, SLVT              -331.8      -251.9      68
Slack of 100 ps or more, relays halfway -181.1      -125.2      232
Slack of 100 ps or more, relays a third -195.4      -138.7      70
======================================  ==========  ==========  ===================

The last row is the layout at commit 34b92c2. Pins past a limit are those of the final stage's
electrical report. With the relays halfway, 86 of the 232 were relay inputs, on wires that kept too
little slack to be repaired; a third of the way they are 12.

Stages
------

=====================  ==========================================  ==========================================
Stage                  Run record 29 (4d60cd2)                     Run 30 (34b92c2)
=====================  ==========================================  ==========================================
Synthesis              63,861 cells, 24,635 registers              66,292 cells, 25,851 registers
Clock tree             -198.5 ps (TNS -72.4 ns), fast -63.3 ps;    -92.1 ps (TNS -36.7 ns), fast +9.7 ps;
                       hold +6.7 ps, fast +3.1 ps                  hold +6.3 ps, fast +5.7 ps; partition
                                                                   fclk pins 277 to 334 ps
Global route           -355.0 ps (TNS -189.9 ns), fast +3.5 ps;    -195.4 ps (TNS -103.4 ns), fast +12.7 ps;
                       hold -75.9 ps, fast -71.5 ps                hold -24.8 ps, fast -20.6 ps; no edge
                                                                   short of tracks
Routed                 -337.3 ps (TNS -118.6 ns), fast -5.5 ps;    -138.7 ps (TNS -50.0 ns), fast +7.4 ps;
                       hold -14.1 ps, fast +2.2 ps; 18 shorts,     hold +13.1 ps, fast +4.1 ps; 0 router
                       no final stage                              violations, final stage done
=====================  ==========================================  ==========================================

The routed figures are the final stage's. Shift-mode hold after the shift stage is +2.3 ps. Hold
meets at both corners. In run record 29 every hold round of the routed repair was undone, because
the layout's router violations counted against each of them, and hold stayed at -14.1 ps.

The synthesized cells grow by 2,431, 1,216 of them the relay registers, and stay 3,708 under the
locked 70,000. The final layout holds 102,231 of the top's own cells with its repair and clock
buffers.

Worst paths left
----------------

==========================================================  =========  =========
Paths                                                       Worst      Endpoints
==========================================================  =========  =========
Request heads from a port's head through the arbiters       -138.7     24
back to every port's head registers
Slot allocator, freed slot to the prepared choice           -128.3     7
R2's valid and head                                         -118.4     5
Arbiter credits                                             -114.7     10
R1's outside compare                                        -111.7     1
Snapshot data from the shared configuration registers       -109.1     2
Port idle                                                   -106.9     1
Request lane outputs ``ch*_tx_data*`` against their clocks  -26.1      32 lanes
==========================================================  =========  =========

The lane outputs are the request window of the lane report (aiu_lane_report). The snapshot path is
new, since the shared configuration registers now stand away from the rest of the configuration
block. At the fast corner every path meets.

Checks
------

``signoff run signoff/aiu.toml --only bench``: 49 of 49 items, 190.9 GB/s sustained, 179.3 GB/s
uniform, 48.0 GB/s for a port fed by two channels, as before. ``make THREADS=4 equiv-aiu`` proves
the final netlist equal to the RTL with both partitions as boxes, and ``make scan-shift-aiu`` shifts
the final netlists of all three levels clean through the top's eight chains (64,846 shifts, chains of
16,188 to 16,199 bits). The top's mutation check passes,
with 27 of 30 drawn mutants caught (90%) and 15 of 20 control (75%). The drawn survivors are a
counter's upper bit, a bit of the rx counter's upper half and the staging all-free flag.

Left open
---------

The top misses setup by 138.7 ps at the slow corner, on the request heads' round trip through the
arbiters and the allocator's prepared choice. Seventy pins stay past their slew or load limit, 14
of them return copy inputs. The partitions' fclk pins are clocked at 277 to 334 ps against 200 ps.
