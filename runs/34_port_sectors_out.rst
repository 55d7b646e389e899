A held response port and the shared return buffers
===================================================

Run 34 checks what one response port held with ``rsp_ready`` low does to the others, and sizes a
bound that keeps its answers from filling the channels' return buffers. Commit 86fd946 bounds
every port's sectors out to a channel at 20, and the four new cases of the bench
(``make bench-cases``) pass after it and fail before it. The figures of the README do not move.

Cause
-----

A channel issues a command only while the free entries of its 64-entry return buffer cover it,
and those entries serve all four ports. The answers of a held port wait there for its return
credits. The request side counted only a port's joined sectors, across all channels, so a port
streaming single-sector reads had no bound at all. In ``+test=rsp_stall`` at commit ed76225 port 1
had 390 requests accepted in its 2,000 held cycles, after which every channel read 0 credits,
and port 0 then had none of its 20 reads answered::

  port 1 held for 2000 cycles: 390 requests accepted
  port 0: 0 of 20 reads answered in 200 cycles with port 1 held
  ERROR: port 0 had 0 of 20 reads answered within 200 cycles while port 1 was held at 1533008 ns
  ERROR: node 1 credits with port 1 held is 0, expected 32 at 1730000 ns

With ports 0, 2 and 3 streaming reads of every size, each of them took 4 to 8 beats in the second
window of 500 cycles and none after it, for as long as port 1 was held.

Bound
-----

The bound must hold for any set of held ports. With 20 sectors out per port and channel, counted
from the grant until the answer reaches the top's transport register, three held ports hold at
most 60 entries with their queued commands, so the commands ahead of the fourth port's line all
issue and the line finds room. A count of the sectors in flight was added to a local copy of the
bench, not committed, to size the loop: from the grant to the top's transport register a sector
takes 34 to 35 cycles on an idle block and 37 to 40 (38.0 on average) in the port-pair stream,
which needs half a sector a cycle from each of its two channels, so 19 sectors out each.

.. list-table:: Bounds tried (GB/s, the simulator, OUTSTANDING 32)
   :header-rows: 1

   * - Bound
     - workload
     - uniform
     - port_pair
   * - none (before)
     - 190.9
     - 176.4
     - 48.0
   * - 16, exact
     - 190.3
     - 177.0
     - 42.0
   * - 17, exact
     - 190.8
     - 177.0
     - 44.5
   * - 18, exact
     - 190.4
     - 176.4
     - 48.0
   * - 20, exact (kept)
     - 190.9
     - 176.4
     - 48.0
   * - 20, flag from a count two cycles late, asking up to 12
     - 190.4
     - 170.3
     - 34.8
   * - a reserve of 8 per port, the rest shared, a margin of 16
     - 190.1
     - 176.4
     - 48.0

The exact bound of 20 is the only one that keeps every figure, and it sits on the edge: 16, which
would let four held ports fit, and a margin for grants not yet counted both cost the figures. The
reserve scheme kept 8 entries of each buffer for every port and shared the rest, with a margin of
16 for the grants of two cycles that its flags could not yet see. The workload, with up to 67
sectors out to a channel from the grant on, did not leave that margin, and with 8 the ports beside
a held one fell below 100 beats a window. The kept design forms the next cycle's room flag for each
way the head can go and lets the grant pick one (specification, Return path and join).

Results
-------

.. list-table:: After the change
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload (Verilator)
     - 190.9 GB/s
     - 190.9 GB/s
   * - uniform (Verilator)
     - 179.3 GB/s
     - 179.3 GB/s
   * - port_pair (Verilator)
     - 48.0 GB/s
     - 48.0 GB/s
   * - rsp_stall
     - 0 of 20 reads in 200 cycles
     - 20 in 62 cycles, 32 credits
   * - rsp_stall_streams, beats a window
     - 4 to 8, then 0
     - 403 to 443
   * - rsp_stall_two, beats a window
     - 0
     - 407 to 435
   * - rsp_stall_three, beats a window
     - 0
     - 189 to 319
   * - workload at OUTSTANDING 40
     - 190.8 GB/s
     - 190.2 GB/s
   * - port_pair, controllers 4, 5 and 8 cycles late
     - 48.0, 48.0, 48.0 GB/s
     - 48.0, 45.7, 43.4 GB/s

With three ports held, port 0 keeps only the four free entries of each buffer, so it takes 0.4 to
0.6 beats a cycle. The twelve listed runs pass in Verilator (49 of 49 items, figures
unchanged) and, with the four new cases, in the simulator at OUTSTANDING 16, 32 and 40, where the
workload at 16 stays at 108.2 GB/s. The record sweep of ``+test=link_errors`` had to send its two
single reads after its 64 lines, since a held bypass beat stops its channel's queue in the port
return buffer and the lines behind it would wait at the bound.

Synthesis of the top gives 68,824 cells (66,292 before, lock 70,000). By its estimate with ideal
clocks and wires by fan-out, the worst new path, into a port's room flag, has -14.3 ps, against
-33.4 ps for the arbiters' credit paths. Earlier forms of the flag that compared sums of counts
reached -102.6 ps and loaded the R2 head pointer, which lies on the request heads' round trip.

Not run
-------

No layout was made of the changed top, so its timing, its equivalence and the cell count of run
record 30 in the README do not describe this RTL until the top is laid out again. The partitions'
RTL is unchanged.
