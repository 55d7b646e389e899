Top long paths in the RTL, second pass
======================================

Run 07 left the top's placement at -234.9 ps. Part of what remains comes from
the tracker and record flops that spill into the channels between the
partitions, which the floorplan is to fix. Here we took the paths that are long
by construction and placed the top after each change, under the same
conditions as run 07 (slow corner, OCV, uncertainty, scan flops and clock
gates, ideal clocks). The partition was not changed. Since WNS moves by up to
a few hundred picoseconds with whichever join spills, each fix was judged by
the worst path through the logic it aimed at.

Causes and fixes
----------------

Error beats. The merge's ready for a local error beat came back across the die
and decided, in the same cycle, whether the R2 head left. An error head now
moves into a two-entry queue of its own and leaves R2 at once. The first
version tested the queue's own valid bits, which the placer put next to the
merge, and the path from the R2 pointer to ``request_head`` grew to -308.6 ps.
The port now counts the free entries itself and learns of each beat taken a
cycle late through a flop, and two entries still pass one error beat a cycle.
An error beat reaches the merge one cycle later than before.

Arbitration loop. Each R2 entry keeps the channels it still waits for, and the
arbiters read the head's entry through a copy of the head pointer. A grant only
clears bits and moves the pointers, where it used to refill the request, pc and
write registers from a multiplexer of the following entry and the R1 output.

Bank write data. The select between the queue head and a bank's write buffer
fanned out to 256 bits around each bank from the queue count. It now comes from
a flop per bank that holds the next cycle's ``head_hit``.

Response output. ``rsp_ready`` reached the enables of the three skid entries as
well as the response register, about 1,150 flops. A beat in D is now written
to the skid entry under the write pointer whenever it is valid, which is safe
because the in-flight count leaves no beat in D while the skid is full, and only
the pointer waits for ``rsp_ready``. In the second placement the pin then
showed up on the in-flight count (-246.5 ps, through its adder), so the counts
are formed ahead for both values of ``leave`` and the pin only selects one.
The skid depth, the valid/ready behaviour and the bypass latency are unchanged.

Results
-------

The third placement held all of the changes above. For the fourth we read the
head's valid and error bits for the pointer update through ``request_head``
too, which took the R2 loop off ``r2_head`` and its wide fanout, and let the
error beat decide last between two free-entry counts formed ahead. The RTL
delivered is that of the fourth placement. Its WNS comes from a path that no
change touched, from ``u_chan3/chan_idle`` to ``quiet_cycles`` across the die
(1,160 ps of arrival, most of it repeaters), and the merge's paths moved by up
to 85 ps with no change in the merge, so we judge each fix by its own path::

  quiet_cycles[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  572.77 1159.49 -586.72 (VIOLATED)
  u_cfg.own_data[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  605.74 1037.76 -432.01 (VIOLATED)

==============================================  ==========  ==========  ==========
Path or figure                                  Run 07      Third       Fourth
==============================================  ==========  ==========  ==========
Error-beat ready to the R2 pointers (ps)        -234.9      none        none
R2 pointers, worst path (ps)                    -234.9      -158.5      -150.2
R3 arbitration loop (ps)                        -192.1      -147.2      -150.2
Free error entries ``error_space`` (ps)         none        -174.8      above -33
Queue head to a bank's write data (ps)          -224.1      -75.3       -69.7
``rsp_ready`` to the response register (ps)     -214.5      -197.7      -215.0
``rsp_ready`` to the skid (ps)                  -139.9      -76.6       -142.7
``rsp_ready`` to the in-flight count (ps)       -166.1      -81.0       -150.6
Return buffer to the join (ps)                  -199.0      -193.3      -212.9
Merge's D register (ps)                         -194.4      -206.1      -290.9
Response outputs (ps)                           -16.4       -10.3       -84.9
Top WNS, fclk (ps)                              -234.9      -206.1      -586.7
Top TNS, all groups (ns)                        -306.8      -242.4      -307.9
Top cells of its own                            176,044     172,197     172,401
Top registers                                   67,462      67,578      67,578
Placer utilization                              82%         82%         82%
Workload throughput (GB/s)                      188.1       188.1       188.1
Uniform single-sector (GB/s)                    178.7       178.7       178.7
Idle command latency (cycles)                   11          11          11
Bypass, rx pins to response (cycles)            14.74       14.74       14.74
==============================================  ==========  ==========  ==========

The cell count fell by 3,847 with the first placement of these changes, and
we did not split the drop between them. The error queues and the bank selects
add registers, and the pending bits replace the request registers, for 116
more flops in all. The merge's ready for an error beat now reaches only the
queue's own flops and the flop that reports a beat taken.

What is left
------------

In the third placement the worst paths were these::

  u_ret.g_port[0].u_merge.d_beat[183]$_DFF_P_/D                  -206.1
  u_ret.g_port[1].u_join.slot_cause[51][0]$_DFFE_PP_/D           -199.5
  u_ret.g_port[0].u_merge.o_beat[29]$_DFFE_PP_/D                 -197.7
  u_ret.g_port[0].u_join.arrival_held[134]$_DFF_P_/D             -193.3

The return buffer paths were not changed. Each channel's read pointer selects
its head among three entries, and the round-robin pick then selects among the
four heads, over 281 bits spread across a large area. A registered select
would have to be formed from the pops, whose own path (to ``head_joined``) is
already short of time, and registered heads would cost about 4,600 flops. The
merge's D register takes its select from the join's ``drain_beat`` over the
same width. The tracker path belongs to the join that spills. ``rsp_ready``
still reaches the 290 flops of the response register, which sit in the strip
beside the banks as far as 128 um below the pins, because the band between the
banks and the north edge is only 15 um high. Registering the pin itself would
break valid/ready, and a response output read through a multiplexer from four
entries would take the pin off the wide register but add the multiplexer to the
output paths, which already miss. The R3 loop is now mostly the arbiter's own
logic, from one port's ``request_head`` through the grant to another port's
pointer (about 540 ps before the wire).

The partition's tx encoder path (-19.4 ps, ``u_tx.u_build.data`` to
``payload`` through ten XOR levels) was left alone. The payload register feeds
the lanes directly, so the parity cannot be split after it, and before it the
write data arrives from the register files a cycle after the read.

What went unchecked
-------------------

The placed top was proved equal to its RTL. The bench passes all 48 items in
Verilator, and all eleven tests pass in the four-state simulator with the
RTL's assertions on. The new assertions on the bank select, the skid and the
error queue count were each seen to fail once on a copy of the RTL with that
fault put in, but no make target repeats this. Routing, the clock tree and
sign-off timing were not run, and the figures use ideal clocks.
