First whole sign-off of both levels
===================================

This is the first pass of both levels from the frozen RTL (commit cd99d0e) to GDS and through a whole
sign-off run each, with ``--record``. The partition was built with 4 threads and the top with 8, at
commit 669a2ad, and the sign-off command ran with ``-j 4`` (``signoff run signoff/aiu_chan.toml
--record --out build/so/chan_full`` and the same for ``aiu``).

Outline
-------

The outlines were fixed from 64% of the routed areas. The partition's routed cells and macros took
9,841 um2, so its core became 1,515 sites by 697 rows (83.97 x 190.35 um). The top's own took 72,460
um2, so its core became 1,794 rows, and the die 370.224 x 488.700 um. The taller partition first lost
the request-lane window: hold repair in shift mode had put two ``BUFx2`` (68 ps) on each lane bit, and
setup at the pins missed by 48.6 ps. In shift mode every scan flop takes SI, so hold from the
functional inputs and to the functional outputs is false there, and both shift SDCs now say so. The
lanes came back to a margin of 22 ps.

The register files' supply drop (1.46%) was mended by a macro grid of their own M5 straps (run record
12). At the top, the chains first put ``u_ring_reset.stage1`` ahead of a lockup latch, which the
crossings check refused, so the top's stitching now leaves every synchronizer's first stage out, as
the partition's does.

Flow figures
------------

From ``build/LEVEL/reports/final_summary.txt`` (the flow's own extraction, functional mode)::

    aiu_chan  worst slack max slow 4.2   min slow 5.5   max fast 20.5   min fast 6.2
    aiu       worst slack max slow -181.1  min slow -41.4  max fast 9.3  min fast -8.8
              tns max slow -38360.1

=================================  ==================  ==================
Figure                             aiu_chan            aiu
=================================  ==================  ==================
Synthesized cells                  34,464              172,280
Utilization (own script)           64.2%               63.9%
Router violations                  0                   0
Unrouted nets, open supply pins    0, 0                0, 0
Setup WNS, slow / fast (ps)        +4.2 / +20.5        -181.1 / +9.3
Hold WNS, slow / fast (ps)         +5.5 / +6.2         -41.4 / -8.8
Scan chains                        8 x 1,312 flops     8 x about 8,440 top flops
Scan shift simulation              pass                pass (54,850 shifts)
Equivalence with the RTL           proved              proved
=================================  ==================  ==================

The top's worst setup paths end in port 3's response merge output register (``o_beat``, -208 to -150
ps), which takes ``rsp3_ready`` from the north pins and the merge's data from the return side, and in
the SI of ring_clk flops that the chain order by location places after fclk flops. Its hold misses are
the request lanes at the top's pins. The top's fclk tree carries the forwarded edge, which starts
from fclk's falling edge, slower than the data's rising edge, so the window that the partition meets
with 22 ps at its own pins closes at the top's.

Own checks on the partition (``make own-checks-aiu_chan`` on ``build/so/chan_full``)::

    pass  fclk insertion 229.0 ps at most 640 (7920 sinks)
    pass  fclk skew 32.2 ps within the partition, at most 60
    FAIL  rx_lane0 insertion 144.9 ps at most 100 (311 sinks)
    FAIL  rx_lane5 insertion 175.2 ps at most 100 (311 sinks)
    FAIL  rx_lane0: 78 clock cells, 32 not SLVT (such as clockgate$_414 (ICGx2_ASAP7_75t_R))
    pass  aiu_chan lane 0 setup margin 24.5 ps (slow)
    pass  aiu_chan: 5,730 of 45,897 cells SLVT (12.5%), at most 32%

Sign-off
--------

The verdicts and excerpts of both runs follow; the open items stand in ``signoff/pending``.

Partition, ``signoff run signoff/aiu_chan.toml --record --out build/so/chan_full -j 4`` (48 minutes)::

    PASS  lvs          7 of 7 items passed, 133 s
    PASS  crossings    9 of 9 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 501 s
    FAIL  slack        35 of 36 items passed, 1095 s
            fail hold/shift/FF: -0.006725 ns (at least 0), u_rx.g_lane[1].u_lane.entries[219]$_DFFE_PP_/QN
            to u_rx.g_lane[1].u_lane.head[29]$_DFF_P_/D; 33 of 19367 endpoints miss, by 0.07052 ns in all
    PASS  ir           2 of 2 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 2269 s
    FAIL  constrained  18 of 19 items passed, 2518 s
            fail port_hold: 1634 ports are timed against a clock for setup, with hold cut
    FAIL  gatesim      23 of 24 items passed, 2596 s
            fail final/test=fab_reset: fails from seed1, seed2, seed3, ones: %Error: aiu_req_arbiter.sv:207:
            Assertion failed in aiu_tb.dut.u_req.g_channel[0].u_arbiter.credit_in_range
    PASS  mutants      2 of 2 items passed, 2851 s
    SIGNOFF FAIL aiu_chan (not signed off): 24 passed; failed: gatesim, slack, constrained

The gatesim failure came from the testbench: in shift mode the chains of the partitions' netlists
shift their bits onto the return and credit outputs, and the top's RTL, running on scan_clk, counted
them as credits. The bench now holds both resets low through shift mode, and ``--only gatesim`` on the
same layout then passed 24 of 24 (build/so/chan_gatesim, 28 minutes). The constrained failure is the
shift SDC's hold exceptions on the functional ports, which the sign-off rules do not accept on a
clocked port, and the slack failure a shift-mode hold miss of 6.7 ps at the fast corner. Both stand in
``signoff/pending``, and ``runs/signoff.csv`` holds the recorded figures.

Top, ``signoff run signoff/aiu.toml --record --out build/so/aiu_full -j 4``. The run was still going
after 100 minutes when these records were written, with the checks below finished::

    FAIL  size         1 of 2 items passed, 69 s
            fail cells: 1.7228e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    PASS  design       14 of 14 items passed, 77 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  bench        49 of 49 items passed, 581 s
    PASS  placement    4 of 4 items passed, 593 s
    PASS  coverage     3 of 3 items passed, 596 s
    FAIL  equiv        5 of 6 items passed, 1290 s
            fail macros: 8 of 8443 macro inputs differ from the synthesised netlist: u_chan0/scan_in[0] ...
    FAIL  rtl          4 of 6 items passed, 2572 s
    PASS  grid         7 of 7 items passed, 2984 s
    PASS  crossings    6 of 6 items passed, 5870 s

The eight partition 0 scan inputs differ because the top's chains reach them through the top's own
flops, which the configuration cannot declare (``[[inserted]]`` names ports only; a trial with
``u_chan0/scan_in*`` was refused). The project's equivalence check proves the routed top equal to the
RTL with those pins joined as the RTL joins them. Timing, electrical, power, IR, DRC, LVS, gatesim and
mutants of the top had no verdict yet; the flow's own figures above and the own checks stand for the
top's timing until they do.

Later in the top's run, before landing::

    FAIL  gatesim      16 of 24 items passed, 6220 s
            fail final/test=link_errors: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
            fail final/test=fab_reset: ... not run, since test=link_errors.seed2 had timed out

The bench on the routed top's gate netlist runs too slowly for the command's time-out at this size.
    PASS  lvs          7 of 7 items passed, 7323 s

The run was stopped with the session after about 130 minutes, before timing, power, IR, DRC and the
mutants of the top had a verdict.
