Whole sign-off runs of the three levels
=======================================

Run 31 gives every level its whole sign-off run on the three-level design, and records sign-off timing,
the lane report of all 64 lanes and the hand-off views on the routed top of run record 30. It also covers
the electrical repair on the top's global routes as it was first measured, and the constraint audit
of the top, whose row in ``signoff/pending`` started 'tool:'.

Partitions
----------

The port partition of run record 27 was built again twice from placement: once with its
``rsp_ready`` net held after the port buffer goes in (commit 348e7db), since timing repair after the
tree had taken that buffer off, and once more for the shift constraints of run record 28, whose
minimum delays change its shift-mode hold repair. The channel partition is that of run record 28.
Both whole runs were made at commit 13375a8, each in a checkout of its own, with ``--record``:

=========================  ==================  ==================
Whole run                  aiu_chan            aiu_port
=========================  ==================  ==================
Verdict                    SIGNOFF PASS        SIGNOFF PASS
Checks passed              27                  27
Sign-off setup slack       +16.6 ps            +12.4 ps
Sign-off hold slack        +4.5 ps             +3.8 ps
Power                      157.1 mW            67.0 mW
Synthesized cells          39,515              36,545
Wire length                475,119 um          534,334 um
Time, -j 3                 about 95 minutes    about 90 minutes
=========================  ==================  ==================

The figures are the runs' own, now in ``runs/signoff.csv``. Both runs name no pending row: the
floorplan target of the port partition (62.0% of its core against 63 to 69%) is the project's own
check and stays open under ``aiu_port_floorplan``. The same partitions' first whole runs on their
layouts of run 26 had failed, the channel partition's on a pending row that no longer had a miss
under it (its shift-mode hold passed) and on its record, and the port partition's on the missing
port buffer at ``rsp_ready`` and on having no record yet.

In the flow's timer the routed partitions read:

=====================  ==============  ==============
Routed partition       aiu_chan        aiu_port
=====================  ==============  ==============
Setup, slow            +0.6 ps         +12.6 ps
Hold, slow             +3.3 ps         +16.6 ps
Setup, fast            +18.0 ps        +117.8 ps
Hold, fast             +6.1 ps         +4.5 ps
Router violations      0               0
Utilization            66.3%           62.0%, open
=====================  ==============  ==============

Top
---

The top's whole run was made on the routed top of run 26 (commit 233e1c9, in a checkout of its
own), beside both partitions' runs. It was killed by the machine's memory limit in its DRC check,
about 80 minutes in, with its process at 24 GB, so it reached no verdict. The checks that had
reported by then:

=============  ========  ====================================================================
Check          Verdict   Finding
=============  ========  ====================================================================
size           PASS      the top's own cells within their limit
coverage       ERROR     the coverage build refused a function call in an event control of the
                         bench, mended at commit d65ed44; coverage then passes
structure      PASS
design         PASS
placement      PASS
crossings      PASS
grid           PASS
equiv, rtl     PASS
bench          PASS      49 of 49 items
parasitics     PASS
corners        PASS
macros         PASS
electrical     OPEN      387 pins over the slew limit at SS
slack          OPEN      setup -310.0 ps at SS, -109.2 ps at TT, -32.1 ps at FF; hold met
power          ERROR     the locked macro power of fakeram7_64x256, which since the split stands
                         only inside the port partitions (``aiu:power``)
ir             OPEN      stopped with the power check
=============  ========  ====================================================================

The top's constraint audit, the part of its sdc, constrained, exceptions and clocks checks that had
not ended within a session on the two-level top, was run alone on the same layout
(``--only sdc,constrained,exceptions,clocks``). Its functional and shift-mode sessions ran side by
side and the checks reported after 6,426 s: sdc, exceptions and clocks pass, and constrained was
open only on the shift-mode hold cuts that run record 28 then removed. The audit therefore ends on
the three-level top, and the row ``aiu_constraint_audit`` goes. It has not been run on the top of
run record 30.

Electrical repair on the top's global routes
--------------------------------------------

On the routed top of run 26, 387 pins exceeded the 320 ps slew limit in sign-off at SS. The
global-route stage then gained a repair of slew and load that opens only the nets within a tenth of
a limit. With every net open it met long-wire and load rules on 44,804 nets with 49,669 buffers,
and the incremental route overflowed. With the 315 nets opened on the top of commit 6a4aff8 it put
in 1,106 buffers, the top routed with no violation, and sign-off found 26 pins over the limit at SS:
17 landing buffers at the end of the request inputs' runs over the port partitions, which have no
room for a repeater, and 9 long nets in the band. Run record 30 then kept the repair to SLVT
repeaters and left nets with little setup slack to the routed repair.

Top of run record 30
--------------------

Sign-off's slack and electrical checks were run on the routed top of run record 30 at commit
a07b49b (``--only slack,electrical``, 655 s):

========================  ============================================================================
Item                      Finding
========================  ============================================================================
setup, func, SS           -128.4 ps on 419 of 61,248 endpoints (15.5 ns in all), worst from
                          u_req.g_port[3].u_port.request_write to request_pc[2]
setup, func, TT and FF    met
output setup, func, SS    -15.6 ps on 1,344 of 2,445 endpoints, the request lanes' data outputs
hold, func                met at every corner
hold, shift, SS           -9.7 ps on 19 endpoints, request write data from its pins into the landing
                          registers (req1_wdata[202] to land_wdata[202])
hold, shift, FF           -2.5 ps on one endpoint, from scan_in[4]
slew                      50 pins over 320 ps at SS (worst 381 ps), 18 at TT, 14 at FF
capacitance, fanout       met
========================  ============================================================================

The flow's timer read -138.7 ps at SS on the same layout, so sign-off is 10.3 ps better there. The
shift-mode misses are new with run record 28's constraints, which keep hold on the top's functional
ports in that mode, and the top's routed shift repair stops short of these inputs.

Lane report at both corners
---------------------------

``make handoff`` gathered 37 views into ``build/handoff`` on this layout, with its manifest, and ran
the lane report with the netlists and extraction it gathers (scripts/lane_report.tcl, one session a
corner). Excerpt::

    slow corner
    worst request launch skew, either side       18.9 ps, u_chan2 lane 4
    worst request setup margin                   -3.3 ps, u_chan2 lane 4
    worst request hold margin                    35.5 ps, u_chan2 lane 4
    worst forwarded edge spread                   5.8 ps, u_chan2
    worst return insertion                      122.3 ps, u_chan0 lane 2
    worst return skew within a lane               6.4 ps, u_chan1 lane 2
    worst return setup margin                    29.0 ps, u_chan1 lane 6
    worst return hold margin                    153.0 ps, u_chan0 lane 0
    request lanes meeting every target: 19 of 32
    return lanes meeting every target: 0 of 32

    fast corner
    worst request setup margin                   20.7 ps, u_chan3 lane 6
    worst return insertion                       76.6 ps, u_chan0 lane 2
    request lanes meeting every target: 32 of 32
    return lanes meeting every target: 32 of 32

At SS the request lanes that miss are lane 4 of u_chan2 (-3.3 ps) and lanes 3, 6 and 7 of every
channel (-0.1 to -1.7 ps). The return lanes take 102.2 to 122.3 ps from the top's pins, since the
port buffer's delay adds to the partition's lane trees of 89 to 113 ps. On the layout of run 26 the
same report had 19 request lanes short by up to 9.4 ps and return insertion of 155.2 to 176.3 ps.
Both misses stay open as ``aiu_lane_report``. The lane pin order in ``doc/pin_order.csv`` is
written from this layout.

What was not run
----------------

No whole run of the top of run record 30: its DRC check needs more memory than the machine had
beside the partitions' runs, and the run takes longer than what was left of the session. No IR run of the top (``aiu:power``), no flat timing of the three
levels, and no clock targets script at the top.
