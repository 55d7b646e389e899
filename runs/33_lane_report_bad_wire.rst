The top's lane report on a slow forwarded clock wire
====================================================

Run 33 looks at why ``make own-checks-aiu-bad`` stopped at its lane report case, and sizes that case
again. The inputs are the sign-off outputs and final layouts of the record "Own checks and CI gate on
the final layouts", read in place at commit 17f0072 with four threads.

The case raises the resistance of the channel partition's tx_clk5 wire 300 times in the partition's
SPEF. The partition's own lane report then fails, but the top read its forwarded edges within 33.3 ps::

    FAIL  aiu_chan forwarded clock edges within 377.2 ps, at most 150 (slow)
    pass  u_chan0 forwarded clock edges within 33.3 ps, at most 150 (slow)

Cause
-----

We first suspected the flat reading at the top. There the partition's tx_clk5 net and the top's net
to the port buffer are one net, and the partition's SPEF is read below each partition instance after
the top's SPEF. We found that the timer keeps both parts and joins them at the pin. For each of the
3,284 pins of u_chan0 and u_port0, the wire capacitance that the timer reports on the joined net
equals the total of the top's net plus every partition net on it. The 300x wire also shows in the
resistance of the partition buffer's load model, which rises from 0.17 to 34.7 kOhm. Reading the
partitions' SPEF before the top's gives the same arrivals. So no flat check at the top misses a
partition port net's wire. On the good data, tx_clk5's port net costs 0.2 ps from the partition's
buffer to the top's port buffer.

The real difference is the load behind the wire. In the partition the lane pins carry the 15 fF
that the partition's SDC sets for the wire to the top's edge and the controller. At the top the
partition's pin drives only the port buffer's input (0.4 to 0.5 fF) through 0.3 fF of the top's
wire, and the 15 fF load sits on the top's pin after that buffer. A wire of 37 kOhm therefore moves
the edge by about 380 ps in the partition and by 25 ps at the top, at the port buffer's input. The
slower input edge of that buffer adds 9 ps more at the top's pin. To confirm this, we ran the
partition alone with 0.82 fF on tx_clk5 (the port buffer's input and the top's wire) in place
of 15 fF. The 300x wire then moved lane 5's edge
by 26.3 ps, as at the top.

Fix
---

The top's case now raises the same wire 3000 times, and the partition's case keeps 300. Both cases
fail on the forwarded edge spread, with lane 5 also missing launch skew and hold. Neither check and
no reading changed, so ``make own-checks-aiu`` gives the same figures as before. Lane 5 edge is that
lane's forwarded edge after the fclk edge, as the lane report gives it.

=============================  ======  ===========  ========  =======
Case (slow corner)             Factor  Lane 5 edge  Spread    Verdict
=============================  ======  ===========  ========  =======
aiu_chan, good data            none    312.6 ps     5.3 ps    pass
aiu_chan, bad wire             300     690.5 ps     377.2 ps  FAIL
u_chan0 at the top, good data  none    592.2 ps     5.6 ps    pass
u_chan0 at the top, old case   300     626.3 ps     33.3 ps   pass
u_chan0 at the top, new case   3000    881.9 ps     288.9 ps  FAIL
=============================  ======  ===========  ========  =======

``make own-checks-aiu-bad`` passes in 94 s. Every case fails with its line, and the lane report's case
with these::

    FAIL  u_chan0 request lane 5: launch skew -278.4 to -275.4 ps (within +-60), setup 259.7 ps, hold -282.0 ps (slow), misses launch skew, hold
    FAIL  u_chan0 forwarded clock edges within 288.9 ps, at most 150 (slow)

``make own-checks-aiu_chan-bad`` passes as before.

What failed or went unchecked
-----------------------------

``make own-checks-aiu`` fails on rows that ``signoff/pending`` already holds. The 32 return lanes miss
their insertion at SS (``aiu_clock_targets``), 3 request lanes miss the window's setup by up to 2.5 ps
(``aiu_lane_report``), and the top's own cells fill 16.4% of its area (``aiu_floorplan``). Its flat
timing, a report that fails only where a run does not finish, reads as follows:

=============  ===========  ===========  ===========  ===========
Mode           Setup, slow  Hold, slow   Setup, fast  Hold, fast
=============  ===========  ===========  ===========  ===========
func           -128.6 ps    +3.1 ps      +3.3 ps      +3.7 ps
shift          +108.1 ps    -398.7 ps    +328.6 ps    -233.9 ps
=============  ===========  ===========  ===========  ===========

Functional setup is close to sign-off's -128.4 ps. The shift-mode hold misses run from the top's
request queue registers into the channel partitions' input registers (u_req.cq0_cmd[209] to
u_chan3/u_tx.u_input.in_cmd[41]), and they were not looked into. No bad case at the top covers a
wire on a return lane inside the partition.
