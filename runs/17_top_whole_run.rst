Fourth whole sign-off run of the top
====================================

Run 17 is the fourth whole sign-off run of the top, on the routed layout of run 15 at commit
1b3b354, started first on an idle machine. Its DRC, which decided the length of the third run,
took about 1 hour 25 minutes and passed, and the gate-level bench passed from every start. The run
had not ended when this record was written; it gives what the run had finished.

The run
-------

``signoff run signoff/aiu.toml -j 15 --record --out build/so/aiu_full4``, started at 01:41 with
16 GB of swap beside the machine's 47 GB. The runs of record 18 went beside it, at two to eight
cores. The command's own process held 22 to 35 GB. Verdicts in the order they came::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 59 s
            fail cells: 1.7228e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 106 s
    PASS  bench        49 of 49 items passed, 162 s
    PASS  structure    7 of 7 items passed, 169 s
    PASS  placement    4 of 4 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  grid         7 of 7 items passed, 658 s
    PASS  equiv        6 of 6 items passed, 1256 s
    OPEN  mutants      0 of 2 items passed, 1788 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/aiu/so/aiu_full4/mutants/mutants.csv
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see /var/cache/aiu/so/aiu_full4/mutants/mutants.csv
    PASS  rtl          6 of 6 items passed, 2366 s
    PASS  lvs          7 of 7 items passed, 2910 s
    FAIL  gatesim      24 of 25 items passed, 6360 s
            fail pending/*: nothing fails under the pending row aiu:gatesim: remove the row
    PASS  drc          3 of 3 items passed, 6448 s
    OPEN  electrical   10 of 13 items passed, 8108 s
            fail slew/func/SS: 1 pins over; worst rebuffer34810/A 0.3331 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst rebuffer34810/A 0.3331 ns (at most 0.32)
            fail port_buffers: 2594 ports meet logic with no buffer or pad between: ch0_rx_data0[0], ch0_rx_data0[10], ch0_rx_data0[11], ch0_rx_data0[12], ch0_rx_data0[13] and 2589 more
    PASS  parasitics   3 of 3 items passed, 8114 s
    PASS  macros       15 of 15 items passed, 8126 s
    OPEN  slack        31 of 36 items passed, 8134 s
            fail setup/func/SS: -0.042755 ns (at least 0), u_ret.g_port[2].u_buffer.head_joined[0]$_DFF_P_/QN to u_ret.g_port[2].u_join.arrival_held[132]$_DFF_P_/D; 175 of 147861 endpoints miss, by 1.7...
            fail output_hold/func/SS: -0.004124 ns (at least 0), u_chan0/tx_data0[41] to ch0_tx_data0[41]; 520 of 2445 endpoints miss, by 0.5631 ns in all
            fail hold/shift/SS: -0.000271 ns (at least 0), u_cfg.shadow[237]$_DFFE_PP_/QN to u_cfg.captured[237]$_DFFE_PP_/D; 2 of 140707 endpoints miss, by 0.000398 ns in all
            fail hold/shift/TT: -0.013772 ns (at least 0), u_cfg.u_node.snap_acknowledge$_DFFE_PP_/QN to u_cfg.u_node.u_acknowledge_sync.stage1$_DFF_P_/D; 49 of 140707 endpoints miss, by 0.2283 ns in all
            fail hold/shift/FF: -0.027038 ns (at least 0), u_cfg.u_node.fclk_value[62]$_DFFE_PP_/QN to u_cfg.u_node.snap_value[62]$_DFFE_PP_/D; 75 of 140707 endpoints miss, by 1.132 ns in all
    PASS  corners      11 of 11 items passed, 8135 s

What it shows
-------------

* DRC passes on the 373 windows that the command draws from the die's 1,862. It cut them in
  about 7 minutes and checked them in about 76, beside the gate-level bench. The third run checked three
  at a time at about 10 minutes a window, with the machine swapping, which gave the 20-hour
  estimate of record 16.
* The gate-level bench passes from all 48 starts on the synthesized netlist and on the routed one:
  the two faults of record 16 (the assertions' enable and the shift-mode phase of fab_reset) are
  mended. The check fails only because ``signoff/pending`` still listed it, and that row is gone.
* equiv and rtl pass with ``u_chan0/scan_in*`` held at 0, as record 15 found.
* Slack passes 31 of 36 items. The scan outputs, which failed setup in shift mode in run 15's own
  timing, now pass with the shift SDC of commit 9c58bdd. What is left is run 15's functional setup
  at SS (-42.8 ps), the request lanes' hold at SS (-4.1 ps) and the ring node's shift-mode hold
  (-27.0 ps at FF), which record 18 mends except for the lanes.
* Electrical adds a slew miss to the port buffer item: one pin, ``rebuffer34810/A``, at 0.334 ns
  against 0.32 ns at SS in both modes, on a 128 um net driven by a BUFx3.
* Mutants is the figure of record 6 and 16 (25 of 30 and 13 of 20), before record 19.

Not finished
------------

At 06:10, four and a half hours in, the run was still in the timing audit of the sdc check, the
functional mode's at SS alone having taken over two hours, and power, IR, clocks, routing,
crossings, sdc, constrained, exceptions and goals had not reported. Run record 14 measured the
audit of the placed top at about 100 minutes in functional mode and over two hours in shift mode.
The run was left going; this record gives what it had finished. Power and crossings passed in
the third run (record 16) on the layout of run 13, and the goals check is the bench figure of
187.6 GB/s that ``signoff/pending`` lists.
