Where the sustained workload loses beats
========================================

Run 24 looks for the beats that ``+test=workload`` misses against 192.0 GB/s. The pending list put
the loss in the join's drain. The drain turned out to lose nothing while it has a line, and the loss
is in the share of the channels that each port gets. Commit c916dbc bounds each port's joined
sectors out at the channels, which takes the workload from 187.6 to 190.4 GB/s. The goal stays
open.

Measurement
-----------

Counters were added to a local copy of the testbench, not committed, and read over the run's
window of 1,000 fclk cycles at commit f549f06. They count, per port and per cycle, whether the
drain issued a beat and, if not, why, and they follow the sectors back through the partitions'
return buffers and the ports' return buffers.

.. list-table:: Per port, before the change
   :header-rows: 1

   * - Count in the window
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - Beats out
     - 995
     - 954
     - 974
     - 985
   * - Sectors written to the port's return buffer
     - 996
     - 964
     - 981
     - 994
   * - No beat, line in the drain
     - 0
     - 0
     - 0
     - 0
   * - No beat, complete line in the drain queue or next register
     - 2
     - 16
     - 18
     - 10
   * - No beat, no line complete
     - 1
     - 30
     - 8
     - 5
   * - Arrival held by a bank conflict
     - 5
     - 4
     - 5
     - 7
   * - Joined lines in flight when the window opens
     - 43
     - 23
     - 31
     - 45
   * - Entries waiting in the partitions' return buffers (mean of the four)
     - 42.0
     - 16.4
     - 24.3
     - 32.3

Once a line has started, its beats leave back to back. The response merge's capacity, bypass and
error beats, the start rule between lines and ``rsp_ready`` never held the drain, because the
workload has no bypass or error beats and keeps ``rsp_ready`` high. A complete line waits only in
the two cycles that the drain queue and the next register take after the drain has run dry. The
join took every sector offered, but port 1 was offered 964 sectors in 1,000 cycles.

The four controllers returned 1,000, 993, 998 and 1,000 sectors. The partitions' return buffers
read 983, 979, 987 and 986 of them, and in 17, 21, 13 and 14 cycles no port with waiting entries
held a return credit. Channel 1's issue was held by its return buffer's free count in 924 cycles.
Ports 0 and 3 had their surplus waiting in the partitions, while port 1 had the fewest entries
there, 2 to 6 in its worst stretch, and ran dry. Round-robin grants gave the ports an even share of the channels (758, 758,
751 and 746 commands in the window), so the lead that ports 0 and 3 took at the start of the
stream was kept.

Change
------

Each request port counts the sectors of its joined reads from slot allocation until a partition
returns them (``cr_valid``, seen at the request side through an input and a transport register).
A joined read enters R2 only while the count of the cycle before is at most 56, so that a port never
has more than 64 (2 x OUTSTANDING) out. The specification's section Joined sectors per port gives
the rule. The top passes ``cr_valid`` and ``cr_ret`` to the request side as well, and nothing else
changes outside the request side.

.. list-table:: After the change
   :header-rows: 1

   * - Count in the window
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - Beats out
     - 988
     - 990
     - 995
     - 993
   * - Sectors written to the port's return buffer
     - 989
     - 988
     - 996
     - 994
   * - No beat, line in the drain
     - 0
     - 0
     - 0
     - 0
   * - No beat, complete line in the drain queue or next register
     - 11
     - 9
     - 5
     - 6
   * - No beat, no line complete
     - 1
     - 1
     - 0
     - 1
   * - Arrival held by a bank conflict
     - 13
     - 11
     - 6
     - 7
   * - Entries waiting in the partitions' return buffers (mean of the four)
     - 12.9
     - 14.2
     - 12.4
     - 13.4

The controllers now return 1,000, 999, 993 and 992 sectors, and the partitions' return buffers are
never short of free entries. The remaining loss is spread thinly over the window: 33 partition
reads without a port holding a credit, 37 arrivals held by bank conflicts, and the channel queues
of channels 2 and 3 running empty in about 145 cycles each.

.. list-table:: Figures (GB/s)
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload
     - 187.6
     - 190.4
   * - uniform
     - 178.9
     - 178.9
   * - workload with the staggers 0, 1 and 8 in place of 4
     - 189.5, 190.0, 187.8
     - 190.5, 190.5, 190.2
   * - workload with the two-sector lines first, staggers 4 and 2
     - 187.8, 189.6
     - 191.0, 191.1

The last two rows come from the local copy of the testbench with its request order changed. All
twelve runs of the bench pass after the change (49 of 49 items).

Trials not kept
---------------

All on the workload with the local testbench.

* The drain starting a completed line straight from the tracker when its queue is empty: 187.7
  without the bound and 190.6 with it. The waits move from the drain queue to arrivals.
* Return credits handed back only while the port's return buffer holds fewer than six entries:
  187.1 without the bound, and as low as 128.1 with fewer entries.
* A bound of 30 on slots held (lines allocated and not yet freed) in place of the bound on sectors:
  191.1, but ``link_errors`` fails, because its filler lines hold up to 63 slots.
* Four and five return credits, with the counts widened: 187.9 and 187.6 before the change, 190.5
  with it.
* A behavioural model of the join that takes two waiting sectors of a port a cycle: 189.0 alone
  and 191.9 with the bound, ports 0, 1 and 3 at 1,000 beats.
* Arrivals that never stop for a bank conflict (a model that overwrites the bank's write buffer and
  fails the data checks): 191.6 with the bound.

The last two trials show where the next beats are. A join that takes two returns a cycle changes the
ports of ``aiu_ret_buffer`` and ``aiu_join_port``, and a second write buffer entry per bank costs
about 4,200 flops, so neither was made here.
