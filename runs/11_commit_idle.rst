Commit idle check across the die
================================

After run 10 the worst path of the placed top ran from ``u_chan3/chan_idle``
on the south edge to ``quiet_cycles`` beside the configuration block. Of its
1,159 ps of arrival the partition's own output takes 147 ps (clock to
``chan_idle``), and the rest is repeaters and one AND gate across the die::

  quiet_cycles[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  572.77 1159.49 -586.72 (VIOLATED)

Fix
---

Each partition's ``chan_idle`` is now copied into a flop at the top
(``chan_idle_copy``), and the four copies are combined into one more flop
(``chans_idle``) that the quiet count reads. The placer puts the copies near
the partitions and ``chans_idle`` between them and the count, so each stage
covers part of the distance. This costs five flops.

The quiet count stays at four cycles. The idle flags lag the commands they
cover, and a command is missed only at the readings where it has passed from
one flag to the next before the next has caught up. The lags to the count's
input are these:

========================================  ================  ==================
Where the command is                      Flag              Lag (cycles)
========================================  ================  ==================
Accepted in cycle t                       ``accepted``      1 (shows at t + 1)
R0 to R2, error queue, slots              ``req_idle``      2
R3 grant, R4 and R5                       ``req_idle``      2
Partition, from its input registers on    ``chans_idle``    3
========================================  ================  ==================

A command accepted in cycle t is therefore not seen at reading t + 2, and one
that leaves R5 in cycle h is not seen at reading h + 3. Each gap is one cycle
long, and a commit needs four idle readings in a row, so no command in flight
can pass. Before this change the partition's lag was one and the second gap
did not exist. A quiet count of two would still be safe.

Two assertions in the top check the outcome directly. The state of the commit
cycle shows in the partitions' ``chan_idle`` one cycle later and in
``req_idle`` two cycles later, so both must be high then
(``commit_clear_of_partitions`` and ``commit_clear_of_request_side``). A
request taken in the commit cycle itself is allowed by the commit rule and is
not yet in either flag. The commit's accept signal is now an output of the
configuration block so that the top can see it.

Results
-------

============================================  ==========  ==========
Figure (placement, slow corner)               Run 10      This run
============================================  ==========  ==========
``u_chan3/chan_idle`` to the count (ps)       -586.7      +213.2
``chan_idle_copy`` to ``chans_idle`` (ps)     none        +359.2
``chans_idle`` to ``quiet_cycles`` (ps)       none        +161.6
``quiet_cycles`` to ``u_cfg.own_data`` (ps)   -432.0      not listed
Top WNS, fclk (ps)                            -586.7      -291.6
Top TNS, all groups (ns)                      -307.9      -222.4
Top cells of its own                          172,401     172,494
Top registers                                 67,578      67,583
============================================  ==========  ==========

The bench passes all 49 items, with a workload throughput of 187.6 GB/s in the
bench's current steady-state window. The placed top was proved equal to its
RTL. The top's worst path is now the merge's D register
(``u_ret.g_port[0].u_merge.d_beat[264]``), which run 10 left at -290.9 ps.
The three stage paths were read with ``report_checks -through`` the new
flops on the placed database::

  u_chan3/chan_idle (aiu_chan)   150.00
  chan_idle_copy[3]$_DFF_P_/D    391.33   slack 213.19 (MET)

What went unchecked
-------------------

The committed bench never commits while requests are in flight except under
full-rate traffic, where ``accepted`` refuses the commit even with no quiet
count, so none of its runs reaches the race above. On copies with the count
cut to one and to zero (at zero the code as written leaves only ``accepted``),
all 49 items still passed. With the count at zero and the busy commit of
``+test=commit`` made under traffic thinned to a 97% gap, the commit was taken
with commands in flight and the assertion fired::

  [830000] %Error: aiu.sv:485: Assertion failed in aiu_tb.dut.commit_clear_of_partitions: 'assert' failed.

The delivered RTL passed the thinned test with no assertion, and the count at one
did not hit its one-cycle window there either.
No make target repeats these runs. The assertions trust ``chan_idle`` and
``req_idle`` as a record of what is inside, so a gap within the partition's
own idle flag would not be caught. The return side's lag was not analysed. Routing and the clock tree were not run.
