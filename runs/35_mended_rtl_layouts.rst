Every level laid out again on the mended RTL
=============================================

Run 35 lays out every level again from the RTL that mends four faults found at the block's ports,
and signs each level off again.

.. list-table:: The faults and their runs in ``make bench-cases``
   :header-rows: 1
   :widths: 34 22 44

   * - Fault
     - Run
     - First error on the RTL before the mend
   * - A controller reset after the partition has ended training hangs the
       channel
     - ``train_restart``
     - ``ERROR: no response for 4000 cycles with 4 requests outstanding``
   * - One held response port stops every other port
     - ``rsp_stall``, ``rsp_stall_streams``, ``rsp_stall_two``,
       ``rsp_stall_three``
     - ``ERROR: port 0 had 0 of 20 reads answered within 200 cycles while
       port 1 was held`` (run record 34)
   * - The active line hash rows read bits 1 and 0 as zero
     - ``commit_readback``
     - ``ERROR: active copy of register 0x00 reads 0000000000024924,
       committed 0000000000024927``
   * - Data-field errors of idle flits and acknowledgements are not counted
     - ``link_error_counts``
     - ``ERROR: node 2 corrected data errors is 0, expected 2``

Each run passes on the mended RTL, in the simulator and in Verilator, at OUTSTANDING 16, 32 and 40.
The partition returns to training on a peer's marker with locked = 0 after it has ended training
and before it has seen normal flit 0 (interface, Link, Training, step 6). Each port has at most 20
sectors out to each channel (run record 34). An accepted commit loads the line hash rows whole, and
both data-error counters of a channel partition step on every decoded flit.

The bench's figures do not move: 190.9 GB/s for the workload, 179.3 GB/s uniform, 48.0 GB/s for a
port fed by two channels, 11 cycles of idle command latency, and 8 cycles for a bypass answer from
the head of its return queue to ``rsp_valid`` (``+test=bypass``, the bypass probe).

Bench build
-----------

The sign-off command's Verilator build of the bench took about 50 minutes at first: every test was
inlined into the one initial block, a function of 210,000 lines of C++ that the compiler took 50
minutes over, so that each of a whole run's bench, coverage, mutant and gate-level builds would have
taken as long. Each test now runs from an initial block of its own, which the main block starts and
waits for, and the build takes about 1.5 minutes. The runs' own times are those of before: the
sign-off command read 48 s for the twelve listed runs on a loaded machine, over the 40 s it asks
for, as the same runs at the base commit were.

Layouts
-------

The channel partition's RTL changed, so it was laid out again from synthesis with four threads.
The port partition's netlist came out as before, and its layout with it. The top was laid out again
with eight threads.

=====================  ==============  ==============  ==============
Flow, final            aiu_chan        aiu_port        aiu
=====================  ==============  ==============  ==============
Synthesized cells      38,970          36,549          68,826
Setup, slow            +0.8 ps         +12.6 ps        -218.7 ps
TNS, slow              0               0               -88.3 ns
Hold, slow             +3.3 ps         +16.6 ps        +7.2 ps
Setup, fast            +17.5 ps        +117.8 ps       +9.9 ps
Hold, fast             +6.7 ps         +4.5 ps         +3.2 ps
Shift hold, slow/fast  +23.6/+7.3 ps   +16.6/+6.3 ps   +15.6/+3.2 ps
Router violations      0               0               0
=====================  ==============  ==============  ==============

The top came out much slower than the top of run record 30 (-138.7 ps), on the same paths: the
request heads' round trip from each port through the four arbiters and back, now with the port's
room flags for each channel among its endpoints, and the snapshot data of the shared configuration
registers. Its placement reads as before (67.7% of the rows' free area, overflow 0.094), but the
global routes were crowded, detailed routing took 33 minutes against 8, and the routed repair found
1,000 pins past their library's limits against 71. The launch clock of the worst path arrives
64 ps after its capture clock, as on the old layout.

The routed repair then stopped after one round, since the worst miss was out of its reach
(-250.9 ps on the routed layout), and the shift-mode hold repair after it took the functional setup
to -275.7 ps. Two changes of the top's last stages were tried on copies of the routed layout:

===================================================  ===================  ==============
Routed stages                                        Setup, slow, final   TNS (ns)
===================================================  ===================  ==============
Functional repair, then shift-mode hold repair       -275.7 ps            -97.4
Functional repair for any gain, then shift mode      -239.9 ps            -86.9
Shift-mode hold repair, then functional repair for   -218.7 ps            -88.3
any gain
===================================================  ===================  ==============

The last is the flow now (``flow/aiu/shift.tcl`` reads the routed layout, ``flow/aiu/eco.tcl`` the
shift stage's), and the layout above is the copy that it made, taken into the build with the
stamps that make writes for it. The shift-mode round repairs to a margin of 20 ps, because sign-off
read the request inputs into the landing registers about 12 ps worse than the flow did on the
layout of run record 30, where a margin of 15 ps turned sign-off's -9.7 ps into +0.5 ps.

The final netlists of the channel partition and the top are proved equal to the RTL, and every
chain of both shifts clean (``make scan-shift-aiu_chan scan-shift-aiu``).

Sign-off
--------

Both partitions' whole runs were made with ``--record`` at commit ff71a2d, in a checkout of their
own, side by side with four threads each (``make signoff-aiu_chan signoff-aiu_port``):

=========================  ==================  ==================
Whole run                  aiu_chan            aiu_port
=========================  ==================  ==================
Verdict                    SIGNOFF PASS        SIGNOFF PASS
Checks passed              27                  27
Sign-off setup slack       +9.4 ps             +12.4 ps
Sign-off hold slack        +3.2 ps             +3.8 ps
Power                      156.5 mW            66.9 mW
Synthesized cells          38,960              36,545
Wire length                426,775 um          534,334 um
Mutants caught             86.7% drawn,        96.7% drawn,
                           75% control         100% control
Time                       72 minutes          66 minutes
=========================  ==================  ==================

The channel partition's survivors are new draws on the changed RTL. Four of the drawn ones
(7, 15, 24 and 27) and five of the control ones (90, 94, 95, 101 and 103) survive; 101 holds the
training return's condition in ``aiu_chan_rx_align.sv`` at zero, which only ``+test=train_restart``
reaches, a bench case outside the sign-off command's list. No better test was written for them in
this run.

The top's checks were run at commit ac7e8a6 without the power, IR and DRC checks, which need the
partitions' whole runs and, for DRC, more memory than was left beside them
(``--only`` every other check, four threads). Power and IR followed once the partitions' runs had
written their reports. The first IR run stopped on a VSS feed point of the bump model that lay off
the die's east edge, and ran after that column was left out (commit b2ce4f7):

=============  ========  ====================================================================
Check          Verdict   Finding
=============  ========  ====================================================================
slack          OPEN      setup -198.9 ps at SS on 896 of 62,026 endpoints (46.1 ns in all),
                         worst u_req.g_port[3].u_port.request[1] to
                         u_req.g_port[2].u_port.request_pc[2]; met at TT and FF; output
                         setup -28.6 ps at SS (req2_ready); hold met in both modes at every
                         corner, shift mode +15.7 ps at SS and +1.9 ps at FF
electrical     OPEN      427 pins over the 320 ps slew limit at SS (worst 501 ps), 56 at TT,
                         58 at FF; capacitance and fanout met
bench          PASS      49 of 49 items; 190.9, 179.3 and 48.0 GB/s
mutants        PASS      90% of the drawn mutants caught, 70% of the control ones; control
                         survivor 90 holds the training return's lock test at one
gatesim        PASS      24 of 24
others         PASS      lock, size, design, structure, grid, placement, equiv, crossings,
                         rtl, coverage, macros, parasitics, corners and routing
audit          PASS      sdc, clocks and exceptions pass after 7,116 s; constrained passes
                         every item but one, the pending row of the audit that had not run
                         on this top, since removed
lvs, goals     stopped   the run was stopped after the audit, at 32 GB, so that a run of its
                         own could take LVS and DRC (below)
power          PASS      1,005.8 mW, each partition copy at its own run's power (run at
                         commit b2ce4f7, ``--only power,ir``; its one failing item was the
                         pending row of the old lock, since removed)
ir             OPEN      2.75% on VDD (19.3 mV) and 3.11% on VSS (21.8 mV) against 1.5%,
                         worst inside u_chan0 near (99.7, 100.0) um
lvs            PASS      7 of 7, the partitions traced to their pins (run of its own at
                         commit b2ce4f7, ``--only lvs,drc``, 1,923 s)
drc            not       the same run's DRC had judged 56 windows of the die when the session
               ended     closed; its markers are judged only at its end
=============  ========  ====================================================================

Shift-mode hold at the top, which missed by 9.7 ps at SS in run record 31, is met: the shift-mode
round's margin of 20 ps covers the difference between the two readings.

Own checks
----------

On the sign-off command's netlists and extraction of each level (``make own-checks-aiu_chan
own-checks-aiu_port own-checks-aiu``):

==============================  ==============================================================
Check                           Finding
==============================  ==============================================================
SLVT share                      channel 12.0%, port 7.8%, top's own 15.3%, block 11.2%
fclk                            insertion 498.0 ps, skew 59.0 ps block-wide, 27.4 ps within a
                                channel partition, 23.1 ps within a port partition
rx lanes, channel partition     lanes 0, 2, 4 and 6 at 104.8 to 109.8 ps against 100
Lane report, top, SS            32 of 32 request lanes meet (setup +1.1 ps at least); every
                                return lane misses insertion, 102.2 to 117.8 ps
Lane report, top, FF            every lane meets
Utilization                     channel 66.2%, port 62.0%, top 17.3%
Flat timing, SS                 setup -205.8 ps, hold -2.4 ps; shift mode setup -53.8 ps,
                                hold -327.4 ps
==============================  ==============================================================

Unchecked
---------

The top has no DRC result on this layout. ``make handoff`` was not run on it, so the hand-off views and the lane report on its own
netlists and extraction are those of run record 31; the lane pins are unchanged
(``doc/pin_order.csv``). No CI run from an empty build folder was rehearsed on this commit; the
function targets of CI (``make xcheck xcheck-bad assertions-bad bench-random-start
bench-reset-sweep bench-snapshot-sweep bench-rx-fifo-sweep reset-sweeps-bad bench-cases
signoff-verdict-bad ci-gate-bad check-floorplan-turned``), the CI gate, the equivalence of the
three final netlists with its broken case, and the scan shift of every level passed in the main
build. The own checks' bad inputs (``make own-checks-aiu_chan-bad own-checks-aiu_port-bad
own-checks-aiu-bad``) all fail as they should, after the fclk leaf case was raised from a thousand
to three thousand times its resistance.
