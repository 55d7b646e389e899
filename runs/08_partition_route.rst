Partition routed to GDS
=======================

The partition now goes from placement to a routed, filled layout and a GDS, and its LEF and timing
views are written from the routed block with its parasitics. The new stages are ``6_cts``,
``6_1_shift``, ``7_route`` and ``8_final``. ``make aiu_chan-final aiu_chan-abstract`` runs them from
the placed database in about two and a half minutes.

Scan chains
-----------

The scan flops are stitched into eight chains right after global placement and legalized with the
rest. Each chain has 1,312 or 1,313 flops. Chain k takes return lane k's registers (chain 0 also the
ring node), a few fclk flops next to its own ports at both ends, and the fclk flops of one band of the
partition. A negative-level latch (``DLLx1``, named ``scanK_lockupN``) stands wherever a chain changes
clock tree and at every ``scan_out``, 26 in all. Every flop shifts through its QN, so each flop inverts.
The 52 first stages of the synchronizers are left out of the chains and keep their own QN on SI.

``build/aiu_chan/reports/scan_chains.txt`` gives one line per chain: the index, then the names from
``scan_in`` to ``scan_out``, with each latch written as ``lockup:NAME``. A trace of the routed netlist
through buffers and inverters found the same eight orders. ``scan_excluded.txt`` beside it lists the
synchronizer stages.

The last latch of a chain passes its bit while its clock is low, so ``scan_out`` changes after the
falling edge. Counted from the rising edge, the top's 400 ps left that path at -217 ps in functional
mode, and the shift budget could not be met either. Both SDCs now count ``scan_out`` from the falling
edge (``-clock_fall``) with the same numbers, and the sign-off configuration gives the scan ports their
functional budget.

Clock trees and the request lanes
---------------------------------

All trees are built of SLVT buffers. The register files' clock pins take 25 fF each, so each register
file has a ``BUFx16f`` of its own, fed from the net above its nearest register leaf. Hung on a shared
leaf they came 50 ps after the flops, with 140 ps of slew.

Each request lane's launch flops, enable flop and clock gate hang from one leaf buffer of their own.
The forwarded edge still came 20 ps early at SS, and mixed flop thresholds spread a lane's bits by
another 20 ps. Every bit now has the same cells (SLVT flop and inverter, LVT port buffer), the gate's
clock passes one LVT ``BUFx2``, and these cells are kept from repair. From
``reports/clocks_slow.txt`` (window with uncertainty and OCV, trees nominal)::

    lane   data_min  data_max      edge launch_skew    setup     hold
    5         334.9     343.1     352.8       -14.4      4.3      6.2
    7         336.6     343.1     352.5       -13.6      4.3      8.0
    forwarded edge spread 4.9 (limit 150)
    fclk        7930     217.2     244.2    27.0
    rx_lane7     287     166.2     173.1     6.8

Shift mode
----------

In shift mode every tree hangs from ``scan_clk``, and the D pins keep their hold checks. The trees'
mean arrivals lay up to 190 ps apart, so functional paths between domains missed hold by as much. Each
clock mux now takes ``scan_clk`` through a short chain of buffers until its registers come within half
a buffer of the latest tree, and hold is then repaired in shift mode. Setup repair on global routes,
which sees only functional mode, took a quarter of those buffers out again, and the first sign-off run
found 1,512 shift hold misses down to -65 ps. The shift stage now keeps its buffers from repair.

Results
-------

The first whole sign-off run was made on the layout of commit cb84be6. The RTL change of 13616d2 (the
decoder's parity split across its register) grew the netlist, and the outline by three rows. The
layout was rebuilt from it and judged again.

=============================  =================  =================  =================
Figure                         Placed, cb84be6    Routed, cb84be6    Routed, 13616d2
=============================  =================  =================  =================
Cells (fill and taps aside)    39,196             45,669             46,498
Utilization                    67%                72.6%              73%
Setup WNS, slow corner         -72.7 (ideal)      +14.9              -56.1
Hold WNS                       n/a                +6.6               -7.9
fclk insertion, skew (SS)      n/a                235, 31            244, 27
rx lane insertion (SS)         n/a                134 to 166         135 to 173
Lane window, least margin      n/a                3.3                4.3
Router violations              n/a                0                  0
IR drop, VDD                   n/a                1.46%              1.48%
=============================  =================  =================  =================

Times are in ps. Placed slacks have ideal clocks, and the request lanes' forwarded clocks carry no
delay there, so the stitched placement reads 14 ps worse than the -59.0 ps before the chains. Routed
slacks are sign-off's, over both modes and all three corners. Hold buffers make up
most of the growth in cells: 2,250 after the tree, 2,704 in shift mode and 728 on global routes.

Both whole runs end in SIGNOFF FAIL. On the routed layout of 13616d2 every layout check passes
(placement, grid, routing, macros, lvs, drc) and so do equiv, rtl, structure, gatesim, bench, power,
electrical and the clock checks. What fails:

==========  =============================================  =========================================
Check       Figure                                         Cause
==========  =============================================  =========================================
slack       setup/func/SS -56.1 ps, one endpoint           shift hold buffers on ``rx_data0[15]``
slack       hold/shift/FF -7.9 ps, 48 endpoints            ``cq0_wdata`` inputs in shift mode
ir          1.48% VDD, 1.37% VSS (limit 1%)                M5 straps too far apart over the macros
crossings   4,949 crossings unlisted                       no ``[[crossing]]`` entry yet
coverage    lines 89.92%, branches 84.07% (limit 90%)      the bench
mutants     13 of 30, control 11 of 20                     the bench
record      no row in ``runs/signoff.csv``                 no run with ``--record`` yet
==========  =============================================  =========================================

Open
----

The two slack misses come from shift mode. The D pins of the scan flops keep their hold checks there,
though in shift they take SI, and the return lanes' trees sit 30 to 50 ps after the others. Hold repair
in shift mode then puts about 300 ps of buffers in front of the FIFO entries, which the functional
setup of one ``rx_data`` path cannot pay at SS. Hold in shift mode on the D pins of the scan flops is
a question for the constraints, and an earlier return lane branch of ``scan_clk`` would shrink it.
On the layout of cb84be6 both modes met timing, and that run failed only on structure (three unread
lane 7 inputs, now listed under ``[[allow]]``), ir, crossings, coverage, mutants and record.

The rx lane insertion misses its 100 ps. The FIFO entries sit behind inferred clock gates, which adds a
level to each lane's tree, and a lane's registers spread over up to 30 by 37 um. Keeping the lane FIFO
out of clock gating, or fencing each lane's registers at its pins, would be the next steps. A region
tried at placement made congestion worse (run 02).

The static drop reaches 1.48% at the return buffer's register files, whose M4 supply bars meet only
the M5 straps that cross them every 4.32 um. A trial with M5 straps every 2.16 um cut the drop at the
register files to a third, but placement and repair then ended 383 ps short at 77%, so it was not kept.

The request lane window keeps 3 to 4 ps at SS on its worst lane, which is thin against extraction.
