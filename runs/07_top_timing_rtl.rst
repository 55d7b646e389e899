Top long paths in the RTL
=========================

Run 05 left the top's placement at -613 ps. We read its worst paths, changed
the RTL where a path was long by construction, and placed the top again after
each change (slow corner, 5% OCV, 20 ps uncertainty, scan flops and clock
gates in, ideal clocks). The partition was rebuilt once for its own change and
then reused.

Failing paths
-------------

The worst paths of run 05 were these::

  u_ret.g_port[1].u_join.slot_arrived[5][1]$_DFF_P_/D   606.34  1219.29  -612.95
  clockgate$_1944/ENA                                    596.43  1082.45  -486.02
  u_ret.g_port[1].u_join.done_record[44]$_DFF_P_/D      606.91  1090.31  -483.40
  u_req.idle$_DFF_P_/D                                   586.17   907.49  -321.32
  u_req.r4_wdata1[463]$_DFF_P_/D                        606.93   904.16  -297.23
  u_req.g_port[2].u_port.r1_joined$_DFFE_PP_/D          604.55   882.28  -277.73
  u_ret.g_port[0].u_join.head[264]$_DFFE_PP_/D          604.72   880.65  -275.93

The join took a sector from its arrival queue and, in the same cycle, decoded
its slot into the enables of all 64 slots of the tracker. The completion check
and the error record then read the slot back through a 64-way multiplexer, so
the late consume signal reached about 3,500 flip-flops spread over much of the
die. Each port's write data went from its five-entry store through the store
multiplexer and then the four-port R4 multiplexer in one cycle. The idle flags
were gathered from every corner of the die into one flop, and the acceptances
came straight from the request pins into the commit's quiet count. Most of
these paths spend half their time in repeaters (chains of ten to twenty
``load_slew`` buffers), so moving registers was worth more than shortening
logic.

Changes
-------

- Join tracker. A sector updates the tracker a cycle after it leaves the
  queue, from registers and a one-hot slot select. Completion is tested in
  that same cycle on each slot's state merged with the sector, so a line still
  completes on exactly its last sector and only once all its data is held. The
  error record is read in two registered steps (eight slots, then eight
  groups). Arrivals wait while a record is on its way, which keeps two record
  places enough.
- Join input. A joined sector is registered on arrival and waits in a
  three-entry queue. The third entry keeps full rate with the register in the
  way. A joined line takes one cycle more, which the specification does not
  bound.
- Write data. R3 reads the head's store entry with the head's own index into a
  register beside the port, and R4 multiplexes the four ports from flops. This
  costs 1,152 flops and no cycle, because the R3 copy already sits a cycle
  ahead of R4. An index past the fifth entry reads zero, and the placed top is
  now proved equal to its RTL with unknowns in the reference held free, so the
  check's don't-care allowance for these reads can go.
- Region compare and hashes. The 35-bit compares against boundary and limit
  are written in 7-bit chunks, and each port hashes against its own copy of
  the active configuration. The copy follows a commit a cycle later, so a
  request accepted in the commit cycle is hashed whole with the old
  configuration, which the interface allows.
- Idle. Each port's idle and the transport stages' idle are registered where
  they are formed, and the acceptances are registered in the request side. The
  quiet count tests the registered acceptances directly, so the commit still
  sees every request accepted up to the cycle before.
- Partition. The staged SEC-DED decoder of the return data holds the overall
  parity as two registered halves joined after the register. The rx parity
  tree (``u_rx.u_data_decode.held_parity``, -26.8 ps in the latest main build)
  no longer fails, and no cycle is added.

Results
-------

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
Top WNS, fclk (ps)                      -612.9        -234.9
Top TNS, all groups (ns)                -506.0        -306.8
Top cells of its own                    157,348       176,044
Top registers                           60,574        67,462
Placer utilization                      83%           82%
Partition WNS, fclk (ps)                -26.8         -19.4
Workload throughput (GB/s)              188.0         188.1
Uniform single-sector (GB/s)            178.7         178.7
Idle command latency (cycles)           11            11
Bypass, rx pins to response (cycles)    14.74         14.74
======================================  ============  ============

The top's figures before are those of run 05, and the partition's are those of
the main tree's latest build. The bench passes all 48 items in Verilator, and
all eleven tests pass in the four-state simulator with the RTL's assertions on.
The two new assertions (the configuration copy follows the active copy, and the
store index stays below five) were each seen to fail once on a copy of the RTL
with that fault put in.

The top is still far from 5% of the period (-33 ps). Later variants moved error
beats into their own register, copied the drain flag per data slice, spread the
tracker's update registers over groups of eight slots and registered more of
the idle flags. Each removed the path it aimed at, but WNS moved between -365
and -1,183 ps with TNS between -292 and -404 ns, so we kept the variant above.
The reason shows in the placement. The top's own cells fill the band above the
partitions (whose tops are at 174 um), and the placer pushes the overflow into
the 10 um channels between them. The table gives the 10th to 90th percentile of
the positions of each port's 4,000 tracker and record flops, and how many of
them sit in the channels.

======  ===============  ===============  ======================
Port    x (um)           y (um)           In the channels
======  ===============  ===============  ======================
0       6 to 48          203 to 245       0
1       69 to 186        21 to 222        2,534
2       277 to 323       39 to 235        1,436
3       333 to 364       205 to 260       0
======  ===============  ===============  ======================

Whichever join spills has the worst paths, and which one spills changes with
small edits. The remaining worst paths are::

  u_req.g_port[3].u_port.r2_head$_DFFE_PP_/D                    -234.89
  u_ret.g_port[1].u_join.g_bank[1].u_bank.u_macro/wd_in[193]    -224.08
  u_ret.g_port[1].u_merge.o_beat[274]$_DFFE_PP_/D               -214.45
  u_ret.g_port[0].u_join.arrival_held[264]$_DFF_P_/D            -198.98
  u_req.g_port[2].u_port.request_pc[1]$_DFFE_PP_/D              -192.08

The first is the merge's ready for an error beat reaching the R2 pointers
across the die. The next three are wires from a spilled or distant join to a
bank, from ``rsp_ready`` to the response register, and from the return buffer
to the join. The last is the R3 arbitration loop from a port's request through
an arbiter and back to the port's R2 pointers, which is logic alone (about
700 ps).

What went unchecked
-------------------

The placed netlists of both levels were proved equal to the RTL. Routing, the
clock tree and sign-off timing were not run, and the placement figures use
ideal clocks. The request-lane outputs (``ch*_tx_data*``, about -60 ps against
``tx_fwd``) are clock-tree matters and were left alone. The top's own cells
grew by 18,700, to five times the estimate of 35,000. Moving the per-sector
channel and link tag of the tracker (8,192 flops) into the metadata macro was
not done. The macro has no bit mask, so every error arrival would need a read
and a write of its single port, while the four ports can each deliver an error
arrival every cycle after a channel goes down. The error record's interface
also gives the route of every requested sector, not only of the failed ones.
