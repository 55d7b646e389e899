Whole runs of both levels on the landed layouts
===============================================

Run 22 is a whole sign-off run of each level on the layouts that stand in the repository: the
partition of run 13 and the top of run 18, at commit 03ebcbe, with the bench of record 19. The two
ran side by side for the first 70 minutes (``-j 12`` for the top, ``-j 3`` for the partition). The
top's run is its sixth; a fifth on the same layout had been stopped 80 minutes in, to give memory and
cores to the trials of record 21. The top's run was stopped in its constraint audit, and the checks
that had waited behind the audit were then run on their own.

The partition
-------------

``signoff run signoff/aiu_chan.toml -j 3 --out build/so/chan_full7``, 69 minutes. Verdict::

    SIGNOFF OPEN aiu_chan (not signed off): 26 passed; open: slack, constrained; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults

Every check passes but two, each listed in ``signoff/pending``:

* slack, 35 of 36 items: shift-mode hold at FF, -6.7 ps on 33 of 19,367 endpoints
  (``u_rx.g_lane[1].u_lane.entries[219]`` into ``head[29]``), which record 21 mends on the partition
  but not yet with the top;
* constrained, 18 of 19 items: the 1,634 functional ports whose hold the shift constraints cut.

Against record 13, the gate-level bench now passes from every start (24 of 24), the mutation check
passes with the bench of record 19 (86.7% drawn, 80% control), and the row that listed the shift-mode
hold turns the slack check from FAIL to OPEN. DRC (0 violations, 3 of 3), LVS, equivalence, the RTL
check, crossings, clocks (37 of 37), power (152.5 mW), IR (0.97%), routing, sdc and exceptions pass.

The top
-------

``signoff run signoff/aiu.toml -j 12 --record --out build/so/aiu_full6``. Verdicts in the order they
came::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 98 s
    PASS  bench        49 of 49 items passed, 144 s
    PASS  structure    7 of 7 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 514 s
    PASS  rtl          6 of 6 items passed, 1483 s
    OPEN  mutants      1 of 2 items passed, 1772 s
    PASS  placement    4 of 4 items passed, 3200 s
    PASS  gatesim      24 of 24 items passed, 5050 s
    OPEN  electrical   10 of 13 items passed, 5937 s
    PASS  parasitics   3 of 3 items passed, 5943 s
    OPEN  slack        35 of 36 items passed, 5962 s
    PASS  corners      11 of 11 items passed, 5962 s
    PASS  drc          3 of 3 items passed, 6534 s

What failed is listed in ``signoff/pending``:

* size: 172,280 cells synthesized against 105,000;
* mutants: control 13 of 20 (65%, 70% needed); drawn 27 of 30, met;
* electrical: the 2,594 lane ports without a port buffer, and the slew pin ``rebuffer34810/A`` at
  0.334 ns against 0.32 ns at SS in both modes;
* slack, 35 of 36 items: the request lanes' hold at the top's pins at SS, -4.1 ps on 520 of 2,445
  endpoints (``u_chan0/tx_data0[41]`` to ``ch0_tx_data0[41]``). Functional setup, shift mode and the
  other corners pass.

DRC passes on 373 of the die's 1,862 windows with no judged marker (372,745 markers lie in the 14
rules that stock blocks break too), and the gate-level bench passes from all 48 starts.

The constraint audit
~~~~~~~~~~~~~~~~~~~~

The sdc, constrained and exceptions checks rest on one audit session of the timer for each mode, at
SS, which runs on one core. The functional mode's audit began 1 hour 42 minutes into the run, at
12:19. At 12:38 it had written the data pins, the 15,547 constraint lines and 2 of the 36 clock-pair
records that come before the per-port passes, and lvs, grid, power, ir, routing, clocks and crossings,
which had not reported, waited behind it, with no other tool running. In the fourth run (record 17) the
same audit had covered the pairs and 3,548 of the 5,066 ports of its first pass after 2 hours 48
minutes; a second pass and the shift mode's audit follow. The whole run therefore cannot end within
the machine's eight-hour session, and this one was stopped at 12:39. The row ``aiu_constraint_audit``
of ``signoff/pending`` says so, starting 'tool:'; the early run of the placed top, which audits the
same constraint files in CI, and the CI gate's counts of unconstrained endpoints and unmatched
constraint objects on the routed top stand in.

The checks that waited
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/aiu.toml --only lvs,grid,power,ir,routing,clocks,crossings,levels,goals -j 14
--out build/so/aiu_rest6``, started at 12:40 on the same layout, reported::

    PASS  lvs          7 of 7 items passed, 2962 s
    PASS  crossings    6 of 6 items passed, 3112 s
    PASS  grid         7 of 7 items passed, 4431 s

At 14:05, 85 minutes in, it had finished its six timing sessions and was in the power check, with
power, ir, routing, clocks, levels and goals not yet reported; this record was written then, and
the run was left going. LVS passes with the partitions and the memories taken at their LEF pins,
as before, crossings pass in both modes, and grid passes (it had passed at 26 minutes in the fifth
run as well). Power and crossings passed in the third whole run, on the layout of run 13 (record
16); power, IR, routing, clocks, levels and goals have not reported on the layout of run 18, and
stand open here. The levels check asks that the partition has passed a whole run at its own level;
its latest whole run is OPEN.

Both runs' folders, with their reports, are under ``build/so/`` (``chan_full7``, ``aiu_full6``,
``aiu_rest6``); the verdict lines above are their excerpts.

Also tried
----------

The slew pin ``rebuffer34810/A`` (0.334 ns against 0.32 ns) sits at the end of a 128 um net. A stage
after the routed repairs that made its driver stronger, step by step from BUFx3 up to BUFx10, left
the pin as slow in the flow's timer, since the wire sets the edge; a buffer halfway along the net
found no legal site with the rest of the layout held, nor with the cells within 15 um free to give
way. Neither was kept, and the pin stays listed under the top's electrical row.
