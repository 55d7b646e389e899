A lost locked marker, and the top kept on its frozen layout
===========================================================

Run 37 mends a training hang at either end of a channel link, lays out the channel partition again,
and signs off every level. The top keeps its layout of run record 36 up to its routed timing repair,
because a new top on the new channel partition came out much slower.

Training
--------

A side ended training only on a marker with locked = 1 on all eight lanes (interface, Training,
step 4). A peer may send a single locked group, so one bit error in the locked bit of one lane of
that group's marker left the side training for good: its receiver then took the peer's normal flit 0
and saw no marker again, while the peer, which had ended training, waited for the side's normal flit
0. Step 4 now counts the peer's normal flit 0 as the peer's report of lock, since a peer sends normal
flits only after a whole locked group. The partition's trainer ends training on
``rx_peer_locked | rx_normal`` (commit 5b7a5ff), and the controller model follows the same rule.

``+test=train_lock_flip`` (``make bench-cases``) runs both ends on every lane: at the partition's end
the controller's receiver starts 115 + 5 x lane cycles late and bit 35 of one return lane is flipped
in the controller's only locked marker, and at the controller's end the partition sends one locked
group and bit 39 of one request lane is flipped in its marker. After each round every link must read
link state 2 and a four-sector read on every port must be answered. With the trainer before the mend
every case at the partition's end hung:

::

    ERROR: channel 0: controller not up within 1000 cycles of locked = 0 on return lane 0 in the
      controller's only locked marker at 835004 ns
    ERROR: node 1 link state is 1, expected 2 at 1045000 ns
    BENCH FAIL (18 errors)

and with the controller model before its mend every case at the controller's end hung
(``BENCH FAIL (22 errors)``). With both mends the run passes at OUTSTANDING 16, 32 and 40, on seeds 1
to 8 and from two random starts, in 7,800 cycles.

The first whole run of the channel partition on the new RTL failed its mutation check (control 65%
against 70%): two new control survivors, 96 (``group_locked`` held at 1 in the trainer's end
condition) and 107 (``peer_locked`` set at the start of a deskew), let the partition end training too
early, and the controller model, which now takes the partition's normal flit 0 as lock, came up
anyway. Every bench run now follows each request lane at the partition's pins from the start of
training to its first normal word, which may come only after a whole locked group on that lane and
after the controller has reported lock, by a locked marker on every return lane or by ending
training (commit 57e69ae). Both mutants then fail ``+test=fab_reset``, one of the sign-off command's
runs:

::

    ERROR: channel 3: request lane 7 ended training without a whole group with locked = 1 at 690003 ns
    ERROR: channel 2: request lane 7 ended training before the controller reported lock at 622670 ns

The twelve runs of the sign-off command's list, the bench cases, the random starts and the reset
sweeps pass with the new check.

Channel partition
-----------------

The RTL change alone gave a layout whose flow read -23.6 ps at the slow corner on ``tx_data0[39]``.
Timing-driven placement had rebuffered that bit into two buffers and an inverter at the pin, 30 ps
later than the rest of its lane, and the clock tree stage then sized the inverter to the x2 that it
gives the lane's inverter. Holding the lane's cells through placement moved the return lanes' hold
buffers instead: the shift-mode hold repair put six buffers on inputs such as ``rx_data5[17]``, and
sign-off read -17.8 ps on that lane (the flow -17.4 ps, and -65.9 ps on lane 1 with the launch flop's
net held too). Both were taken back. The clock tree stage now cuts such a chain back to the lane's
inverter and output buffer (commit 30dd6d7), and the placement is that of the first layout.

With this partition, and the top's slew stage run again on its views, the top read 38 pins over the
slew limit at SS in sign-off, against 19 in run record 36, most of them on nets driven straight from
``cr_rdata`` pins, and setup -3.2 ps on 5 endpoints. About 60 of the partition's port
buffers for ``cr_rdata`` stand 40 to 80 um inside it, next to the read data, and drive the top's wire
through their own: the partition's timing view gave ``cr_rdata[37]`` (76 um from its buffer) 740 ps
of transition at the largest load of its table, where the view of run record 36 gave 581 ps. A stage
on the routed partition (``flow/aiu_chan/ports.tcl``, commit c3cf267) now puts an SLVT x4 repeater
beside each such pin, 61 of them, and routes the changed nets again with no violation. The top's
frozen layout of run record 36 then reads 7 pins over the limit in the flow with this partition's
views, as it did with its own.

=====================  ==================  ==================
Flow, final            Run record 36       Run 37
=====================  ==================  ==================
Synthesized cells      38,726              see sign-off
Setup, slow            +3.0 ps             +2.3 ps
Hold, slow             +5.4 ps             +5.3 ps
Setup, fast            +19.3 ps            +19.6 ps
Hold, fast             +5.4 ps             +5.5 ps
Shift hold, fast       +5.4 ps             +2.0 ps
Router violations      0                   0
=====================  ==================  ==================

The top
-------

A new layout of the top on this channel partition (before its repeaters), with the RTL and scripts of
run record 36, missed setup by 43.6 ps in the flow (TNS -16.2 ns), on the request loop from
``u_req.g_port[3].u_port.request_pc[2]`` to ``u_req.g_channel[2].u_arbiter.credit_two[0]``, against
-8.7 ps on the same loop in run record 36. Its global routes overflowed by 114,113 tracks against
72,006 and read -265.0 ps against -207.6 ps, and the first round of the routed repair was taken back
after its hold pass had added 1,112 buffers, so the later rounds worked in small steps and stopped
near -44 ps. Nothing in the top's RTL or scripts had changed, only the channel partition's timing
views.

The partition's abstract did not change (its LEF is the same file), so the top's layout up to and
including its slew stage (``7_3_slew``) is kept. Those stages read the channel partition of the RTL
at that freeze, which the partition's own flow rebuilds in ``build/frozen`` from a copy of the RTL
with ``eco/top_freeze_train.patch`` applied and without the new repeater stage. Rebuilt so, its
netlist, DEF, LEF and three timing views are byte for byte those of run record 36. The lane stage,
which picks each request lane port buffer's threshold on the partition's views, and all that follows
read today's partition (commits 2ee1c52 and c3cf267). The frozen stages were not run again in this
session: their databases are those that run record 36 built at fdd26e6 with the same scripts (only a
comment of the slew stage has changed since), and their stamps were written again for today's
Makefile. A rebuild from an empty build folder is left to CI.

The trial of the slew stage on the partition before its repeaters (above) left 36 pins over the limit
in the flow, and was not kept.

Layouts
-------

=====================  ==============  ==============  ==============
Flow, final            aiu_chan        aiu_port        aiu
=====================  ==============  ==============  ==============
Synthesized cells      38,958          36,549          68,892
Setup, slow            +2.3 ps         +12.6 ps        -8.7 ps
TNS, slow              0               0               -2.3 ns
Hold, slow             +5.3 ps         +16.6 ps        +0.1 ps
Setup, fast            +19.6 ps        +117.8 ps       +19.9 ps
Hold, fast             +5.5 ps         +4.5 ps         +2.5 ps
Shift hold, slow/fast  +16.9/+2.0 ps   +16.6/+6.3 ps   +5.1/+2.5 ps
Slew pins over 320 ps  0               0               7
Router violations      0               0               0
=====================  ==============  ==============  ==============

The top's worst setup in the flow is the request loop of run record 36 (-8.7 ps, to port 2's room
flag for channel 1). On the lane stage's new thresholds (18 of the 32 clock buffers SLVT and 14 LVT,
767 data buffers LVT and 588 RVT) the request lane data outputs read at most 2.7 ps short in the
flow, against 14.9 ps in run record 36. The port partition's layout is that of run record 36.

Sign-off
--------

Both partitions' whole runs were made with ``--record`` from a checkout of commit c3cf267, side by
side (``make signoff-aiu_chan signoff-aiu_port``):

=========================  ==================  ==================
Whole run                  aiu_chan            aiu_port
=========================  ==================  ==================
Verdict                    SIGNOFF PASS        SIGNOFF PASS
Checks passed              27                  27
Sign-off setup slack       +12.0 ps            +12.4 ps
Sign-off hold slack        +0.6 ps             +3.8 ps
Power                      156.8 mW            66.9 mW
Static IR drop             0.97% VDD           0.80% VDD
Mutants, drawn / control   86.7% / 70%         96.7% / 100%
Synthesized cells          38,948              36,545
Wire length                464,850 um          534,334 um
=========================  ==================  ==================

The channel partition's hold is +0.6 ps, at FF in shift mode on the return lane inputs (``rx_data6[11]``
to a FIFO entry of lane 6), where the shift stage's hold repair keeps 2 ps in hand. Its drawn survivors are
those of run record 36 (7, 15, 24 and 27), and its control survivors 90, 94, 95, 101, 103 and 107,
at the bar. Control mutant 107 (``peer_locked`` set at the start of a deskew) was caught by
``+test=fab_reset`` in the simulator on a hand-made copy, but not in the sign-off command's run, whose
start-up let the controller report lock before the partition ended training.

The top's checks were run at commit c3cf267 in runs of their own: every check but power, IR, levels,
LVS and DRC (``aiu_main``, four threads), then power, IR and levels once the partitions' runs had
ended, then DRC with eight threads and LVS.

=============  ========  ====================================================================
Check          Verdict   Finding
=============  ========  ====================================================================
slack          OPEN      setup -3.0 ps at SS on 5 of 62,050 endpoints (5.3 ps in all):
                         u_req.g_port[0].u_port.request_pc[1] to
                         u_req.g_port[2].u_port.room[1], as in run record 36, and
                         ch0_rx_data4[25] to ch3_rx_data4[25] into the channel partitions
                         by 0.2 to 0.9 ps; output setup met at every corner (63 endpoints
                         missed by up to 4.9 ps in run record 36); hold met in both modes
                         at every corner (+2.1 ps at FF)
electrical     OPEN      19 pins over the 320 ps slew limit at SS (worst landing7506/A,
                         346.6 ps), 12 at TT and 9 at FF, as in run record 36
bench          PASS      49 of 49 items; the twelve runs took 51 s in all
gatesim        PASS      24 of 24
mutants        PASS      90% of the drawn mutants caught, 75% of the control ones; drawn
                         survivors 17, 20 and 24, control survivors 94, 95, 97, 103 and 107
power          PASS      1,005.1 mW, each partition copy at its own run's power
ir             OPEN      2.76% on VDD (19.3 mV) and 3.11% on VSS (21.8 mV) against 1.5%,
                         worst inside u_chan0 near (99.7, 100.3) um
levels         PASS      2 of 2, both partitions' whole runs on this GDS and RTL
goals          OPEN      190.9 GB/s in +test=workload against 192
audit          PASS      sdc, clocks, exceptions and constrained, after 6,961 s
routing        PASS      5 of 5, run again on its own (1,857 s)
lvs            PASS      7 of 7, the partitions traced to their pins (1,770 s)
drc            PASS      3 of 3 on 559 of the die's 2,793 windows (5,083 s with eight
                         threads); 817,544 markers lie in 15 rules that stock blocks break
                         too, which the command does not judge
others         PASS      lock, size, structure, design, crossings, placement, grid, equiv,
                         rtl, macros, parasitics, corners and coverage
=============  ========  ====================================================================

Every check of the top has a result on this layout, and all but slack, electrical, IR and goals
pass. Against run record 36, setup holds at -3.0 ps, output setup goes from -4.9 ps on 63 endpoints to
met, and the 19 slew pins are the same.

The first run of the routing check beside the others was stopped by the machine's memory (one of
its tile sessions took 9.6 GB), and it was run again on its own with two threads.

Own checks
----------

On the sign-off command's netlists and extraction (``make own-checks-aiu AIU_SIGNOFF=build/so/aiu_main``,
``make own-checks-aiu_chan``):

==============================  ==============================================================
Check                           Finding
==============================  ==============================================================
SLVT share                      channel 12.3%, port 7.8%, top's own 13.6%, block 10.9%
fclk                            insertion 494.8 ps, skew 60.9 ps block-wide, 30.3 ps within a
                                channel partition, 23.1 ps within a port partition
rx lanes, channel partition     lanes 0, 2, 4 and 6 at 106.1 to 114.1 ps against 100 (105.2 to
                                112.0 ps in run record 36)
Lane report, top, SS            32 of 32 request lanes meet (setup +12.4 ps and hold +16.9 ps
                                at least); 28 of 32 return lanes miss insertion, 99.6 to
                                121.5 ps; return capture setup +6.5 ps at least (+39.9 ps in
                                run record 36)
Lane report, top, FF            every lane meets
Utilization                     channel 66.5%, port 62.0% (run record 35), top 16.9%
Flat timing, SS                 setup -22.1 ps in both modes from fab_rst_n to u_chan0's
                                reset synchronizer; setup -15.1 ps and hold -10.3 ps on request
                                lane outputs; shift mode hold -423.9 ps
==============================  ==============================================================

The return lanes' capture margin against the controller's window fell from +39.9 ps to +6.5 ps on
the channel partition's new layout, and the flat reset path and the shift-mode hold reading also
moved with it. The CI gate passes on the final reports with the pending rows above, the final
netlists of the channel partition and the top are proved equal to the RTL (and the broken case is
not), and every chain of the channel partition and the top shifts clean (``make ci-gate-bad``, the
equivalence targets and the scan shift targets of CI, run in the build of this layout). The port
partition's netlist and layout are those of run record 36, whose equivalence and scan shift passed
then.

Unchecked
---------

``make handoff`` was not run on this layout, so the hand-off views and the lane report on their own
netlists and extraction are those of run record 31; the lane pins are unchanged
(``doc/pin_order.csv``). No CI run from an empty build folder was rehearsed on this commit, so the
rebuild of the frozen top from its stamps has not been seen end to end here.
