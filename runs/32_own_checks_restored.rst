Own checks and CI gate on the final layouts
===========================================

Run 32 measures the project's own checks on the final layouts of all three levels, after these were
brought back to the requirements: the SLVT share of every level and of the whole block, the fclk
insertion and skew taken from each sink's active edge, the CI gate's hold on unconstrained endpoints,
shift-mode timing of the final layouts in the gate, and the verdict test of ``make signoff``.

The layouts were built again from commit 204aa0f with four threads at every level, and the checks
ran at commit db4d2a7, whose changes leave every layout stage as it was. The layouts read as those
of run records 30 and 31 did: the channel partition +0.6 ps of setup and +3.3 ps of hold at the slow
corner, the port partition +12.6 and +16.6 ps, and the top -138.7 and +13.1 ps. Sign-off's slack
check (``--only slack``) gave +16.6, +12.4 and -128.4 ps of setup, as in run record 31, and wrote
the netlists and parasitics that the own checks read.

SLVT share
----------

The check used to take the channel partition as the only one, so the top's first port partition
stopped it::

    FAIL  unknown master aiu_port in module aiu

It now reads one netlist for each kind of partition and the top's, and every level meets the 32%
limit:

=============================================  ==================  =======
Cells                                          SLVT of all cells   Share
=============================================  ==================  =======
aiu_chan                                       5,606 of 50,539     11.1%
aiu_port                                       3,574 of 45,873     7.8%
aiu's own cells                                13,669 of 102,231   13.4%
Block (aiu, 4 x aiu_chan and 4 x aiu_port)     50,389 of 487,879   10.3%
=============================================  ==================  =======

fclk insertion and skew
-----------------------

Each sink is now timed from its active edge, the edge that its setup check starts from, and from
the source edge that launches it through the tree's unate arcs. On these layouts every fclk and rx
lane sink is a rising-edge sink reached without an inversion, so the figures equal the old ones at
the slow corner:

================================  =========  =========  =========
Target                            Old        New        Limit
================================  =========  =========  =========
Insertion, aiu_chan               243.5 ps   243.5 ps   640 ps
Insertion, aiu_port               225.0 ps   225.0 ps   640 ps
Insertion, top                    504.8 ps   504.8 ps   640 ps
Skew within aiu_chan              27.0 ps    27.0 ps    60 ps
Skew within aiu_port              23.1 ps    23.1 ps    60 ps
Skew block-wide                   60.1 ps    60.1 ps    120 ps
================================  =========  =========  =========

The old check read the skew within a partition at the top in the channel partitions alone; the
port partitions' 23.1 ps are new there. The difference shows on a copy of the channel partition's
netlist with one inverting tree buffer, which puts 1,248 sinks behind an inversion. The old reading
took their fall arrival less half a period and gave 239.3 ps of insertion and 355.7 ps of skew; the
new one gives 252.6 and 32.7 ps.

The return lanes at the top still miss the 100 ps insertion from the top's pins, at 106.8 to
127.1 ps (``aiu_clock_targets``).

Shift mode in the gate
----------------------

A session after each final stage times shift mode on the final database and extraction. Every level
meets:

=============  ===========  ===========  ===========  ===========
Level          Setup, slow  Hold, slow   Setup, fast  Hold, fast
=============  ===========  ===========  ===========  ===========
aiu_chan       +188.8 ps    +22.6 ps     +425.7 ps    +6.1 ps
aiu_port       +583.0 ps    +16.6 ps     +627.7 ps    +6.3 ps
aiu            +265.9 ps    +2.3 ps      +404.4 ps    +2.4 ps
=============  ===========  ===========  ===========  ===========

The top's figures come from the partitions' timing views. Sign-off, which times the top with the
partitions' netlists, misses shift-mode hold by 9.7 ps at SS on 19 request inputs (``aiu:slack``),
which the flow's timer does not see.

Unconstrained endpoints
-----------------------

The gate now holds each pending row to the endpoints that it names, and passes on these layouts::

    pending  aiu_chan_final_unconstrained  10 unconstrained endpoints (such as tx_clk0, tx_clk1, tx_clk2, tx_clk3), each named in signoff/pending
    pending  aiu_port_final_unconstrained  9 unconstrained endpoints (such as ret0_ctx[10], ret0_ctx[11], ret1_ctx[10], ret1_ctx[11]), each named in signoff/pending
    pending  aiu_final_unconstrained  54 unconstrained endpoints (such as ch0_tx_clk0, ch0_tx_clk1, ch0_tx_clk2, ch0_tx_clk3), each named in signoff/pending

On copies of the channel partition's reports, ``make ci-gate-bad`` sees it fail::

    FAIL  aiu_chan_final_unconstrained  11 unconstrained endpoints (...): 1 not named in signoff/pending (u_status.extra$_DFF_P_/D)
    FAIL  aiu_chan_final_unconstrained  9 unconstrained endpoints (...): tx_clk? matches 7, listed as 8
    FAIL  aiu_chan_final_shift_hold_fast  worst shift-mode hold slack -3.0 ps at the fast corner
    FAIL  aiu_chan_final_shift  build/check/gate/missing/aiu_chan/reports/final_shift_summary.txt is missing

Sign-off verdict
----------------

``make signoff`` was not run. With a stand-in for the sign-off command that ends in each way, the
per-level target exits 0 on SIGNOFF OPEN and 2 on SIGNOFF FAIL or ERROR with exit status 0, on a run
killed before its verdict and on one that ends without a verdict; the old recipe line exited 0 in
all five. ``make signoff-verdict-bad`` checks the same on fixed logs.

What failed or went unchecked
-----------------------------

``make own-checks-aiu-bad`` stops at its lane report case: with the channel partition's tx_clk5 wire
at 300 times its resistance the top still reads its forwarded edges within 33.3 ps, against 377.2 ps
in the partition's own case, so the fault in the partition's SPEF does not reach that clock at the
top. The cases after it (SLVT, utilization, flat timing) were run on their own and fail as they
should. The fclk bad case of each level moves every sink of one leaf net and so fails insertion and
skew together; no bad input covers a falling-edge or inverted sink, which these layouts do not
have.
