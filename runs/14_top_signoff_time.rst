Top's early run and sign-off time-outs
======================================

CI stopped in the early run on the placed top: the command's timing audit in functional mode had not
finished after 60 minutes, and the sdc, exceptions and constrained checks failed with it. The audit
asks the timer for every path between each two of the top's clocks, before and again after the
exceptions. The top has 66 clocks (fclk, ring_clk, the 32 return-lane clocks and the 32 forwarded
clocks), so that is 4,356 pairs a pass. A session of our own on the same placed database, loaded as
the audit loads it, timed single pairs::

    pair fclk fclk: 131962 ends, 4276 ms
    pair fclk ch0_rx_lane0: 0 ends, 517 ms
    pair ch0_rx_lane0 fclk: 0 ends, 457 ms
    pair ch1_tx_fwd3 ch2_rx_lane1: 0 ends, 602 ms

Half a second a pair gives about 40 minutes a pass, and the two passes and the port paths make up the
rest. In shift mode, where the top has 33 clocks, the time goes to the port paths instead: the shift
SDC cuts hold on the functional ports, so the audit traces those ports one bit at a time after the
exceptions. The clocks are the architecture's, so we kept them, set ``patience = 6`` in the top's
sign-off configuration, and let CI start both early runs as soon as both levels are placed, beside the
top's routing.

Early run on the placed top
---------------------------

``signoff run signoff/aiu.toml --early build/aiu/5_place.def --out build/so/aiu_early4 -j 1`` at commit
f4dc351, on the layout of run 13 (3 hours 20 minutes, the two modes one after the other, on a loaded
machine)::

    PASS  exceptions   3 of 3 items passed, 11986 s
    OPEN  constrained  18 of 19 items passed, 11990 s
            fail port_hold: 3826 ports are timed against a clock for setup, with hold cut
    PASS  sdc          54 of 54 items passed, 11995 s
    figures: timed_endpoints=2.9945e+05 exceptions=17 excepted_endpoints=11202 max_delays_ns=0.66667
    SIGNOFF PARTIAL aiu (not signed off): 4 passed; open: constrained

The only miss is the shift SDC's hold exceptions on the functional ports, which ``signoff/pending``
already lists for the early run. The functional audit took about 100 minutes and the shift audit
about 130, so CI, which runs the two with ``-j 4``, should spend a little over two hours there.

Whole run of the top
--------------------

A whole run of the top with ``--record`` (``build/so/aiu_full2``, ``-j 3``) was started beside that
early run. It passed lock, design, structure, coverage, crossings, bench (41 s for the twelve runs) and
placement, and gave size and equiv as open, as in run 13. About 50 minutes in, during its routing and
DRC checks, the machine ran out of memory, and the kernel stopped the command's own process, which
held 33 GB. A whole run of the top needs the machine to itself, and at the current time-outs it will
take several hours, most of them in the gate-level bench, so the top still has no whole-run verdict
and ``runs/signoff.csv`` no top row.

Timing and power of the top alone
---------------------------------

``signoff run signoff/aiu.toml --only macros,parasitics,corners,slack,clocks,electrical,power,ir --out
build/so/aiu_timing -j 3`` on the same routed layout gave the first sign-off timing of the top. Power
passed (37 of 37 items, each partition counted with the 152.5 mW of its own run). The worst paths of
the functional mode, from the command's reports in ``timing/func/CORNER``, were:

=======  ============  ===========
Corner   Setup (ps)    Hold (ps)
=======  ============  ===========
SS       -198.8        +53.6
TT       -60.2         +80.3
FF       +15.6         +95.7
=======  ============  ===========

The worst setup path at SS runs from ``scan_in[0]`` into the scan input of
``u_cfg.u_node.u_acknowledge_sync.stage2``, a ring_clk flop that the chain order by location puts
first, under the one-period bound of the fclk to ring_clk crossing. The others are the partitions'
return-lane inputs and port 0's response skid. The sign-off command sees no hold miss in functional
mode, where the flow's own report shows -41.4 ps on the request lanes, so those two pending rows rest
on the flow's extraction. The shift mode and IR had no verdict when this record was written.
