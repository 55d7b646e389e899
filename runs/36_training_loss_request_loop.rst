A lost alignment before link-up, and the request loop laid out again
======================================================================

Run 36 mends two faults and lays out the channel partition and the top again. A receiver that lost
its alignment after its own side had ended training hung the channel, and the bound on each port's
sectors out to a channel had made the top slower than before it.

Training
--------

A side that has ended training and has not yet seen normal flit 0 now trains again when its
receiver restarts the deskew, as it already did on a marker with locked = 0 (interface, Link,
Training, steps 6 and 7). Before, one bit error in the A field of the peer's last training group
sent the partition's receiver back to deskew, the peer had ended training and sent no more
markers, and the link state read 1 for good. The controller model follows the same rule, and a peer
that is already up sees the training flits as odd votes: the controller trains by step 1 and the
partition takes a channel down with cause 3.

``+test=train_error`` (``make bench-cases``) covers the reported case (controller 1 with a receive
path of 24 fclk cycles, A = 11 on lane 5 in the last idle of its last group, a four-sector read on
every port), every position of that group with both wrong codes, and the mirror case at the
controller's end. It passes at OUTSTANDING 16, 32 and 40 and on seeds 1 to 8. On the RTL before the
mend every flip in the controller's last group hung:

::

    ERROR: channel 1: no new training within 2000 cycles of A = 11 on lane 5 at position 15 of the
      controller's last group, with the controller up at 1477007 ns
    ERROR: node 2 link state is 1, expected 2 at 1675000 ns

and on the controller model before its mend the mirror case left the controller waiting:

::

    ERROR: channel 3: no new training within 2000 cycles of A = 00 on lane 6 at position 15 of the
      partition's last group, with the controller not up at 7251703 ns
    ERROR: no response for 4000 cycles with 4 requests outstanding at 8540043 ns

The case runs for 9,532 cycles (1.7 s in the simulator). It stays outside the sign-off command's
bench list, which takes twelve runs at most.

The request loop
----------------

Every port's R2 head asks all four arbiters and takes their grants back in the same cycle, so every
head and every arbiter lie on one loop. Three changes shorten it.

* RTL (commit c4e77ce): a channel's queue and write bits of the head matter only while the head asks
  that channel, so each now keeps its value while the head still asks and takes the entry behind
  otherwise. They follow the grant of their own channel, not the head's completion, which waits for
  all four arbiters. The arbiters read a write bit for each channel. The bench's figures do not move
  (190.9 GB/s workload, 176.4 GB/s uniform in ``+test=uniform +port_pair``, 48.0 GB/s for a port
  fed by two channels), and every bench case and the assertions' broken copies pass.
* Placement: the heads of ports 0 and 1 stood in the west of the band and those of ports 2 and 3 in
  the east, while the arbiters of channels 0 and 1 went west too, so a request of port 3 crossed
  about 240 um to its arbiter and its grant came the same way back. The arbiters' registers are now
  held halfway between the two pairs of heads, at the top of the band between port partitions 1
  and 2.
* Repair may resize the scan flops at the top (``flow/aiu/repair.tcl``). The loop's registers were
  all x1 flops from synthesis, and the worst path of run record 35 spent 134 ps in its launching
  flop's clock-to-output.

Trials, with the channel partition of this run before its hold fix (below), each to the final stage
(placement to global route of the first with four threads):

=====================================================  ==================  =========  ==========
Top                                                    Setup, slow, flow   TNS (ns)   Slew pins
=====================================================  ==================  =========  ==========
RTL and flow of run record 35                          -81.5 ps            -37.8      131
Arbiters between the heads, scan flops resizable       -55.4 ps            -34.0      207
=====================================================  ==================  =========  ==========

The first row is much better than run record 35 (-218.7 ps) on the same RTL: with this run's channel
partition detailed routing closed with no violation in 2 minutes, where that of run record 35 took
33, and the routed repair found 131 pins past their limits where it had found 1,000. Boxes that held
the heads and the arbiters together in the middle of the band were tried at global route and were
worse (-263.5 to -283.5 ps against -216.3 ps for the first row, and -191.5 to -203.1 ps against
-141.4 ps with ideal clocks), because the heads' inputs from R1 and the R2 entries then crossed the
band instead.

Slew and the request lanes
--------------------------

Two stages follow the routed repair. ``flow/aiu/slew.tcl`` opens only the nets that drive a pin over
288 ps to the routed repair's electrical pass and holds every other net. On the layout of the first
trial it took the pins over the 320 ps limit from 131 to 0 at no cost in setup.

The request lanes' data nets from the channel partitions to their port buffers are kept out of
repair. Hold repair had put a buffer of about 24 ps on most of them, which took output setup to
-21.3 ps at the slow corner. The lane window leaves setup and hold only 1.3 to 4.1 ps between them at
the slow corner, since the partition's timing view gives each output arc whole and the top can
credit no common clock path inside it. Without the buffers the data came early, and hold missed by up
to 11.0 ps. ``flow/aiu/lanes.tcl`` gives each lane's clock and data port buffers the threshold (SLVT,
LVT or RVT, laid out alike) that meets hold with the most setup, lane by lane. On this layout 20 of
the 32 clock buffers went to LVT, and of the 1,344 data buffers 469 to LVT and 872 to RVT. Every lane
then meets hold in the flow, and output setup reads -14.9 ps at worst.

Channel partition
-----------------

The channel partition's first whole run on this RTL failed slack: hold missed by 6.3 ps at FF and
0.9 ps at TT from ``cq0_addr[20]`` to ``u_tx.u_input.in_cmd[37]``, 7 endpoints in all. Sign-off counts
the command inputs' minimum delay from the register whose clock lies nearest its mean, and the
capture register's leaf came 26 ps later. The hold repair on the global routes now repairs the
command inputs with 15 ps more in hand (commit 3b05e08).

Layouts
-------

=====================  ==============  ==============  ==============
Flow, final            aiu_chan        aiu_port        aiu
=====================  ==============  ==============  ==============
Synthesized cells      38,726          36,549          68,892
Setup, slow            +3.0 ps         +12.6 ps        -14.9 ps
TNS, slow              0               0               -7.5 ns
Hold, slow             +5.4 ps         +16.6 ps        0.0 ps
Setup, fast            +19.3 ps        +117.8 ps       +19.5 ps
Hold, fast             +5.4 ps         +4.5 ps         +2.5 ps
Shift hold, slow/fast  +17.1/+5.4 ps   +16.6/+6.3 ps   +5.1/+2.5 ps
Slew pins over 320 ps  0               0               7
Router violations      0               0               0
=====================  ==============  ==============  ==============

The top's worst setup is the request lanes' output setup (1,306 of 1,344 data outputs miss, by up to
14.9 ps). Its worst register path is -8.7 ps, to a room flag of port 2. The seven slew pins are
return transport registers behind long wires from the channel partitions. The port partition's
netlist and layout came out as in run record 35.

Sign-off
--------

Both partitions' whole runs were made with ``--record`` in a checkout of their own, side by side with
four threads each (``make signoff-aiu_chan signoff-aiu_port``), the port partition's at commit c4e77ce
and the channel partition's at 3b05e08, after its first run had failed on the hold above:

=========================  ==================  ==================
Whole run                  aiu_chan            aiu_port
=========================  ==================  ==================
Verdict                    SIGNOFF PASS        SIGNOFF PASS
Checks passed              27                  27
Sign-off setup slack       +16.6 ps            +12.4 ps
Sign-off hold slack        +5.6 ps             +3.8 ps
Power                      156.2 mW            66.9 mW
Synthesized cells          38,716              36,545
Wire length                427,015 um          534,334 um
=========================  ==================  ==================

The channel partition's mutation survivors are those of run record 35 (7, 15, 24 and 27 drawn, 90,
94, 95, 101 and 103 control). Control mutant 101 holds the marker's unlocked test at zero, which
``+test=train_restart`` and ``+test=train_error`` catch outside the sign-off command's list.

The top's checks were run at commit fdd26e6 in runs of their own: every check but power, IR, levels,
LVS and DRC (``aiu_main``, four threads), then power, IR and levels once the partitions' runs had
ended, then DRC with ten threads and LVS. Every check of the top has a result on this layout, and
all but slack, electrical, IR and goals pass.

=============  ========  ====================================================================
Check          Verdict   Finding
=============  ========  ====================================================================
slack          OPEN      setup -3.0 ps at SS on 1 of 62,050 endpoints,
                         u_req.g_port[0].u_port.request_pc[1] to
                         u_req.g_port[2].u_port.room[1]; output setup -4.9 ps at SS on 63
                         of 2,445 endpoints (117.5 ps in all), all request lane data
                         outputs, worst u_chan2/tx_data6[39]; every other item passes,
                         hold among them (+2.1 ps at FF in both modes, +8.6 ps at SS in
                         functional mode and +2.2 ps in shift mode)
electrical     OPEN      19 pins over the 320 ps slew limit at SS (worst landing7506/A,
                         346.6 ps), 12 at TT and 9 at FF: 18 landing buffers of the request
                         inputs and one return transport register
bench          PASS      49 of 49 items; the twelve runs took 48 s in all
gatesim        PASS      24 of 24
mutants        PASS      90% of the drawn mutants caught, 70% of the control ones; drawn
                         survivors 17, 20 and 24, control survivors 90, 94, 95, 97, 103
                         and 107
power          PASS      1,003.1 mW, each partition copy at its own run's power
ir             OPEN      2.75% on VDD (19.2 mV) and 3.10% on VSS (21.7 mV) against 1.5%,
                         worst inside u_chan0 near (99.7, 100.3) um
levels         PASS      2 of 2, both partitions' whole runs on this GDS and RTL
goals          OPEN      190.9 GB/s in +test=workload against 192
audit          PASS      sdc, clocks, exceptions and constrained, after 7,471 s
others         PASS      lock, size, structure, design, crossings, placement, grid, equiv,
                         rtl, macros, parasitics, corners, coverage and routing
lvs            PASS      7 of 7, the partitions traced to their pins (1,910 s); a first run
                         beside the others was stopped by the machine's memory at 27 GB
drc            PASS      3 of 3 on 559 of the die's 2,793 windows (4,949 s with ten
                         threads); 816,248 markers lie in 15 rules that stock blocks break
                         too, which the command does not judge
=============  ========  ====================================================================

Against the top of run record 35: sign-off setup -198.9 to -3.0 ps (896 to 1 endpoints), output
setup -28.6 to -4.9 ps, and 427 to 19 pins over the slew limit at SS. Before the bound on sectors
out (run record 31) they were -128.4 ps, -15.6 ps and 50 pins.

Own checks
----------

On the sign-off command's netlists and extraction (``make own-checks-aiu AIU_SIGNOFF=build/so/aiu_main``,
``make own-checks-aiu_chan``):

==============================  ==============================================================
Check                           Finding
==============================  ==============================================================
SLVT share                      channel 10.2%, port 7.8%, top's own 13.6%, block 10.0%
fclk                            insertion 497.4 ps, skew 52.7 ps block-wide, 25.4 ps within a
                                channel partition, 23.1 ps within a port partition
rx lanes, channel partition     lanes 0, 2, 4 and 6 at 105.2 to 112.0 ps against 100
Lane report, top, SS            32 of 32 request lanes meet (setup +6.4 ps and hold +18.6 ps at
                                least); every return lane misses insertion, 100.3 to 120.1 ps
Lane report, top, FF            every lane meets
Utilization                     channel 66.0%, port 62.0% (run record 35), top 16.9%
Flat timing, SS                 setup -22.4 ps and hold -10.1 ps on request lane outputs;
                                shift mode setup +4.0 ps, hold -378.4 ps
==============================  ==============================================================

The lane report, which times the three levels flat, has every request lane meet the window, where
sign-off on the partitions' views reads 63 data outputs short of setup and the flat timing check
reads them short of both setup and hold. The three readings were not reconciled.

The CI gate passes on the final reports with the pending rows above, the final netlists of all three
levels are proved equal to the RTL (and the broken case is not), and every chain of every level
shifts clean (``make ci-gate-bad``, the equivalence targets and the scan shift targets of CI, run in
the build of this layout).

Unchecked
---------

``make handoff`` was not run on this layout, so the hand-off views and the lane report on their own
netlists and extraction are those of run record 31; the lane pins are unchanged
(``doc/pin_order.csv``). No CI run from an empty build folder was rehearsed on this commit. The own
checks of the port partition were not run again, since its layout is that of run record 35.
