The top's waiting checks, the audit again, and three trials
==========================================================

Run 23 ran the checks of the top that had not reported on the layout of run 18 (power, IR, routing,
clocks, goals and levels), each on its own, and tried the top's constraint audit a second time on
the same layout, with nothing else of the top running beside it. Three trials on copies of the flow
looked for a way to take in the partition's lane stage of record 21 and to remove the shift-mode
port hold cuts, and a fourth tried a stronger grid for the new IR miss; none was kept, and the landed
flow and layouts are still those of runs 13 and 18.

The waiting checks
------------------

Run on the layout of run 18 at commit f16f051, each group in a sign-off run of its own
(``--only power,ir,routing``, ``--only bench,goals`` and ``--only levels``)::

    PASS  power        37 of 37 items passed, 2686 s
    FAIL  ir           0 of 2 items passed, 3599 s
            fail drop/VDD: 13.038 % (at most 1.5), 91.3 mV at u_chan3 (326.097, 97.004)
            fail drop/VSS: 11.44 % (at most 1.5), 80.1 mV at u_chan3 (326.097, 96.62)
    PASS  routing      5 of 5 items passed, 3666 s
    PASS  bench        49 of 49 items passed, 113 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_throughput_gbps: 187.6 (at least 192) [open: ...]
    OPEN  levels       0 of 1 items passed, 41 s
            fail aiu_chan: build/so/chan_full/report.json says OPEN [open: listed at the block's level]

The top draws 924.5 mW, the four partitions 152.5 mW each of it. Routing finds no violation, open,
short or wire outside the die. The levels check now reads the partition's whole run where
``make signoff`` writes it (``report`` under the partition's ``[[macro]]``); that run is OPEN, so the
top's levels check is open with it. Goals fails only on the listed throughput.

A first run of ``power,ir,routing,clocks,goals`` began a shift-mode constraint audit 90 minutes in:
the clocks check, which holds the registers on port paths to the mean clock arrival, takes those
registers from the audit. It was stopped, and clocks stays with the audit's pending row.

IR is the one new miss. The drop is 13% at the partitions' supply node and up to 9.4% at the top's
own cells, in the north-east corner. Two causes are in the model and one in the grid:

* each bump fed its M9 strap at one point 1.6 um square, so the current spread out along a 1.6 um
  strap of 0.401 ohm a square; cells right under a bump already read 3.6% of drop;
* the bump grid was drawn for the first floorplan and ends at y = 420 and 440 um, while the frozen
  die is 488.7 um tall; the cells above the last row read the worst drop of the top's own logic;
* the partitions draw 9.5 W/mm2 (the die 5.1 W/mm2), and their current runs along the M8 straps,
  1.6 um wide every 20 um, from the bumps around them (15 mA in the busiest segments).

The bump model now covers the die with 12 rows of each rail, and each bump's 16 um pad feeds its
strap at nine points 2 um apart (``scripts/bump_sources.py`` writes them into ``signoff/aiu.toml``).
On the same layout:

==============================================  ==========  ==========  ======================
Bump model (sign-off run)                       VDD         VSS         Worst of the top's
                                                                        own cells, VDD
==============================================  ==========  ==========  ======================
One point a bump, rows to 420 um (aiu_power7)   13.04%      11.44%      9.4%
Pads, rows to 420 um (aiu_ir_pads)              7.20%       7.26%       5.4%
Pads, rows to 460 and 480 um (aiu_ir_pads3)     7.20%       n/a         3.4%
The committed model (aiu_ir8)                   7.20%       7.26%       3.4%
==============================================  ==========  ==========  ======================

The worst drop is now at the partitions' supply nodes (5.4% to 7.2%, partition 2 the worst); the
top's own cells average 0.9%. The last run's VSS item stopped on a feed point 1.5 um beyond the end
of its strap, at the die's north edge; the script now leaves out points past the straps' ends, and
``aiu_ir8`` repeats that run with the committed model::

    FAIL  ir           0 of 2 items passed, 2871 s
            fail drop/VDD: 7.201 % (at most 1.5), 50.4 mV at u_chan2 (232.065, 97.004)
            fail drop/VSS: 7.2554 % (at most 1.5), 50.8 mV at u_chan3 (326.097, 96.62)

A trial grid with M8 and M9 straps 2.0 um wide every 6 um (the rule's widest, four times the metal
of the landed grid) was built on a copy of the flow and run with the same bump model, moved onto the
new straps (``--only power,ir``; VSS again stopped on the north-edge point). The top's own logic
alone read 1.38% (9.7 mV) on VDD, but the trial's folder had no sign-off run of the partition, so the
four partitions counted with no power (313.7 mW in all against 924.5), and the figure says nothing
about the partitions' supply. The top's placement came out different with the new grid, and the
flow's setup came out at -32.7 ps (TNS -7.4 ns) and hold at -18.2 ps at the slow corner, against
-1.6 and -13.2 ps for run 18. A grid for the partitions' density is therefore a change of the power
plan that the next layout of the top must carry through timing closure; it was not kept here.


The constraint audit, again
---------------------------

``signoff run signoff/aiu.toml --only sdc,constrained,exceptions -j 3``, started at 14:35 on the
layout of run 18. After the timing sessions of both modes at every corner, the functional mode's
audit began at 15:50. Its progress, from the count of records in its facts file:

=======  ==============================================================
Time     Functional mode's audit at SS
=======  ==============================================================
16:04    data pins, 15,547 constraint lines, clock pairs fclk-fclk and fclk-ring_clk
17:04    fclk's row done, its third pair having taken about 55 minutes
17:30    all clock pairs (36 with paths), ports begin at about 100 a minute
18:32    5,046 ports, what each exception covers; the second pass begins
19:24    second pass past fclk's row, in the rows of the return lane clocks
20:14    second pass: all clock pairs, 737 ports
=======  ==============================================================

At that pace the second pass ends about 21:15, and the shift mode's audit follows it, so the three
checks cannot report before the session ends at eight hours; the run was stopped before this
record was landed. The row ``aiu_constraint_audit`` stays in ``signoff/pending``, starting 'tool:',
and now names clocks among the checks that wait on the audit.


Trial: trees for the crossbar ready inputs
------------------------------------------

Record 21 found that the top's setup of run 18 rests on how the repairs buffer the nets behind the
``rsp*_ready`` inputs, which steer each port's 278 response registers. The trial gave those nets a
tree of their own in the placement stage: held from the placer's own repairs, then, once the cells
were placed, their loads in groups of at most 24 by place and a BUFx4f at the centre of each group,
with the tree's nets held from later buffering. Both versions ran on the partition of record 21
(with its lane stage), where the top without trees had read -75.9 ps.

==========================================  ============  ==========  ==========
Flow's timer, top, slow corner              Setup         TNS (ns)    Hold
==========================================  ============  ==========  ==========
Run 18 (partition of run 13), no trees      -1.6          -0.003      -13.2
Record 21 partition, no trees               -75.9         -20.6       n/a
Trees on 5 nets within three cells          -283.6        -111.4      -16.1
Trees on 17 nets within four cells          -222.6        -120.8      -15.8
==========================================  ============  ==========  ==========

The trees came out as planned (the inverter behind each port's OR gate drives 12 group buffers, as
do the synthesis' BUFx24 copies of that net in the second version), but the worst paths now carry
hold buffers: four between ``rsp1_ready`` and its OR gate (130 ps) in the first version, and in the
second, where the port's own nets were held, three between the OR gate and the inverter (154 ps)
and two more in front of each of some response registers. The crossbar inputs have a minimum input
delay of 0 at the mean clock arrival, and the response registers that ready steers are clocked up
to 105 ps after it (in run 18, ``rsp1_ready`` to ``o_beat[71]``: 436.2 ps reference, 540.8 ps
capture at SS). Every branch from the pin to such a register then needs about 100 ps for hold. In
run 18 the repairs' repeater chains gave it (the shortest path had +63.6 ps), and a shallow tree
takes it away, so the hold repair puts it back where it serves the most ends, which is on the trunk.
The inputs' trees therefore need the hold delay built in, on the branches to the late registers,
or a clock tree that does not skew the response registers so far from the mean; neither was tried.

Trial: shift-mode hold on the partition's ports
-----------------------------------------------

The partition's shift constraints cut hold from its functional inputs and to its functional outputs
(``aiu_chan:constrained`` in pending). With the cuts removed, the routed partition of run 13 misses
hold in shift mode, in the flow's timer on its extracted wires, at 14 port endpoints at SS
(``ring_in_data`` into the ring registers by up to 26.4 ps, ``cr_credit`` by 4.9 ps) and at 77 at FF
(``cq0_*`` and ``cq1_addr`` into the command input registers by up to 4.7 ps, ``cr_credit`` by 8.1 ps).
The request lanes' outputs meet it. With the lane stage of record 21, which delays each lane's tree
by one buffer in shift mode, the return lanes' data inputs miss too, on 1,763 endpoints at SS by up to
35.4 ps, because the same buffer that moves the lane FIFO's writes away from its fclk reads moves the
lane's registers away from their inputs' budget.

Two ways of repairing them were tried on the partition with the lane stage:

* the cuts removed from the shift constraints, so that the shift stage before routing repairs the
  ports as well: it put in 2,562 hold buffers (1,229 before). Sign-off timing of the partition
  (``--only slack,electrical``): functional setup -3.8 ps at SS on 14 endpoints, against +2.5 ps with the
  lane stage alone,
  (``cq1_wdata[5]`` into ``u_tx.u_input.in_wdata[261]``), shift-mode hold -16.1 ps at SS, -7.7 at TT
  and -0.05 at FF on 3 endpoints (``ring_in_data[0]`` into ``u_ring.reg_addr[0]``); electrical passed;
* the cuts kept for the stage before routing only, and a routed repair in shift mode after the lane
  stage: it found 1,905 endpoints under its hold margin (-35.4 ps) and put in 1,236 hold buffers,
  and functional setup fell to -24.0 ps at SS in the flow's timer (TNS -725 ps), on the lane FIFO
  reads into ``u_rx.g_lane[1].u_lane.next``.

On the layout without the lane stage the port misses are few and small, and a routed repair of them
alone is the next step; it changes the partition's views, and so waits for the top as the lane
stage does.

Trial: the top's leaf buffers and the lane window
-------------------------------------------------

The request lanes' hold at the top's pins (-4.1 ps at SS, 520 bits) comes from the top's fclk tree,
which brings fclk's falling edge, from which the forwarded clock is launched, to the leaf buffer in
front of each partition's pin 63.9 ps later than half a period after the rising edge in sign-off
timing at SS (the clock mux cell
``u_fclk_mux.u_mux`` 12.6 ps of it, each buffer 5 to 7 ps). Swapping the dedicated leaf buffer in
front of each partition's ``fclk`` pin for another threshold or size moved the lanes' hold by at most
1.5 ps in the flow's timer, so that was not taken further.

Left open
---------

Nothing of the landed design changed in this run. What the trials show is in the pending rows
``aiu_chan:slack`` and ``aiu_chan:constrained``.
