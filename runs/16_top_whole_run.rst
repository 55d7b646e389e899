Whole sign-off run of the top, and the gate-level bench
=======================================================

Run 16 is the third whole sign-off run of the top, on the routed layout of run 13, and the gate-level
bench on the layout of run 15. The whole run did not end within the working session and was stopped;
what it finished is below, with the two faults that the gate-level bench found and their fixes.

Whole run on the layout of run 13
---------------------------------

``signoff run signoff/aiu.toml --record --out build/so/aiu_full3 -j 3`` at commit e0aee0a, started
at 18:41 with 16 GB of swap added to the machine's 47 GB. The command's own process held about
31 GB from its routing checks on, most of it swapped out later. The runs of record 15 ran beside it.
It was stopped after 4 hours 16 minutes, with these verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 54 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  bench        49 of 49 items passed, 859 s
    PASS  coverage     3 of 3 items passed, 962 s
    PASS  crossings    6 of 6 items passed, 2823 s
    OPEN  equiv        5 of 6 items passed, 4423 s
    PASS  placement    4 of 4 items passed, 4573 s
    OPEN  rtl          4 of 6 items passed, 4614 s
    PASS  lvs          7 of 7 items passed, 6035 s
    PASS  power        37 of 37 items passed, 12593 s
    PASS  grid         7 of 7 items passed, 13942 s
    FAIL  electrical   12 of 13 items passed, 14922 s
            fail port_buffers: 2593 ports meet logic with no buffer or pad between: ch0_rx_data0[0], ch0_rx_data0[10], ch0_rx_data0[11], ch0_rx_data0[12], ch0_rx_data0[13] and 2588 more
    PASS  parasitics   3 of 3 items passed, 14937 s
    PASS  corners      11 of 11 items passed, 14950 s
    FAIL  slack        24 of 36 items passed, 14951 s
            fail setup/func/SS: -0.19884 ns (at least 0), scan_in[0] to u_cfg.u_node.u_acknowledge_sync.stage2$_DFF_P_/SI; 745 of 147860 endpoints miss, by 28.58 ns in all
            fail output_hold/func/SS: -0.031962 ns (at least 0), u_chan1/tx_data0[41] to ch1_tx_data0[41]; 1344 of 2445 endpoints miss, by 37.64 ns in all
            fail output_setup/shift/SS: -0.76263 ns (at least 0), u_chan3/scan_out[2] to scan_out[2]; 8 of 2453 endpoints miss, by 5.957 ns in all
            fail hold/shift/SS: -0.043497 ns (at least 0), u_cfg.shadow[153]$_DFFE_PP_/QN to u_cfg.captured[153]$_DFFE_PP_/D; 288 of 140706 endpoints miss, by 4.638 ns in all

The equiv and rtl items on ``u_chan0/scan_in*`` are those that record 15 closes by holding those
pins at 0. The rtl check here also left two registers undecided
(``u_ret.g_port[1].u_join.current_error`` and ``u_ret.g_port[3].u_join.current_bank[0]``), with
differences that it traced to the final netlist's registers without a partner (three clock gates
and the lockup latches); on run 15's layout with the new configuration the rtl check passed all six
items.

The slack items are the run-13 misses that record 15 mends or lists (eight more lines name the
other corners). Electrical is new: the ports that miss a buffer are the request and return lane
ports, which join the partition pins 2 um above them directly, and ``signoff/pending`` lists it.

Unfinished when stopped: DRC, with 68 of its 373 windows done; the gate-level bench, with the
synthesised netlist passing from all 48 starts and the routed netlist from 38 of the 44 started
(the four fab_reset runs failed, as below, and two had not ended);
mutants; and the routing, macros, clocks, IR, sdc, constrained, exceptions and goals checks.

DRC decides the length of such a run. The command cuts the top's GDS into 373 windows and checked
them one at a time here, 68 in about 3 hours 40 minutes (about 3.2 minutes a window), so all of them
would take about 20 hours at ``-j 3``. Twelve windows at a time would take under two hours, but the
command's own process needs about 31 GB beside them: a whole run of the top needs the machine to
itself, at twelve cores, from the start of a session.

Gate-level bench
----------------

In the whole run above, the bench passed on the synthesised netlist in every run that ended, and on
the routed netlist in every run but ``fab_reset``, which stopped from all four starts at 925 ns::

    [925000] %Error: aiu_chan_rbuf.sv:130: Assertion failed in aiu_tb.dut.u_u_chan0.u_rx.u_rbuf.g_port[0]: 'assert' failed.

That is the first scan_clk edges of the test's shift-mode phase (the RTL run prints the resets going
low at 901 ns). The bench raised ``test_mode`` and ``scan_en`` in the same instant as it pulled both
resets low. In the routed netlist the top's chains then shift their bits onto partition 0's return
credit inputs, while the partition's reset synchronizer asserts its reset only two edges after its
pin falls, so the partition took credits on live state. A tester holds the resets first: the bench
now holds both for their minimum lengths in their own clocks and only then starts shifting
(commit 11d12b3).

``signoff run signoff/aiu.toml --only gatesim --out build/so/gs -j 8`` on the layout of run 15,
with that bench: the synthesised netlist passed from all 48 starts (twelve
runs from three random starts and all ones), and the routed netlist from 36 of 48, all from the
all-ones start and the second and third random starts, ``link_errors`` and ``fab_reset`` included;
the check passed 12 of its 24 items, 5,073 s at ``-j 8``::

    OPEN  gatesim      12 of 24 items passed, 5073 s
            fail final/test=workload: fails from seed1: %Error: aiu_chan_rbuf.sv:130: Assertion failed in aiu_tb.dut.u_u_chan2.u_rx.u_rbuf.g_port[3]: 'assert' failed.

and the same line for each of the other eleven runs.

From the first random start every run on the routed netlist stopped at 1 ns, the second fclk edge,
on partition 2's return-buffer credit check. The checks of every module wait for a first reset
(``checks_on``); a two-stage reset synchronizer that starts at random can give a one-cycle reset
pulse at the first edge, before the real reset reaches the register, and so enable the checks on
random state. The checks now wait for a reset that has held for two edges (commit 3f7cf4d); both
levels synthesize to the same netlists as before, and the RTL bench passes. The gate-level runs
have not been repeated with it.
