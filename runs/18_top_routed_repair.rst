Top repair on the routed layout
===============================

Run 18 adds two stages to the top's flow after detailed routing: a timing repair on extracted wires
in functional mode, and a hold repair in shift mode. On the same netlist and placement as run 15,
the sign-off command's timing of the new layout meets functional setup at every corner and shift
mode at every corner, and leaves the request lanes' hold at the top's pins as the one class of
timing miss.

Cause
-----

Run 15's routed top missed setup at SS by 42.8 ps in sign-off timing (53.4 ps in the flow's timer)
on 175 endpoints. The worst, port 2's join arrival register, came through four hold buffers that
the tree stage had put at its D pin. The flow had no repair after routing, so the buffers that
placement-time hold repair added, and the wires that routing made, were never traded against
setup on extracted parasitics. A timer session on that layout showed the worst hold path into the
same pin with 67.7 ps of slack at the fast corner, so the buffers were no longer needed there.

In shift mode the ring node's crossing registers missed hold by up to 27.0 ps at FF in sign-off
timing. scan_clk reaches the ring_clk mux about 120 ps after the fclk mux, so the fclk registers
that feed the ring node's snapshot registers launch before the ring_clk tree captures. In
functional mode these paths are crossings with no hold check, so the flow's functional repair
never saw them.

Changes
-------

* ``flow/aiu/eco.tcl`` (stage ``7_1_eco``) reads the routed layout with the functional
  constraints and runs the layout tool's routed repair, which repairs setup and hold on extracted
  wires, routes and extracts each round again, and keeps a round only if it gains. It aims at
  5 ps of setup and 2 ps of hold. Its slew and capacitance pass is left out: with it, the first
  round put in about 12,000 buffers for the tool's own limits at the partition pins and lost
  110 ps of setup, and was undone, where the sign-off limits were met without it.
* ``flow/aiu/shift.tcl`` (stage ``7_2_shift``) does the same with the shift constraints after the
  functional repair, so that its buffers are the last change and the final reports time them in
  both modes.
* The command itself stands in ``tools/routed_repair.tcl``, which both stages source.

The top was rebuilt from the routed database of run 15 with ``make THREADS=8 aiu-final aiu-gds``.
The functional repair took about 4 minutes and the shift repair about 5.

Tried and left out
------------------

* The same shift-mode repair before routing, on placement estimates, with the new cells kept from
  the functional repair as the partition's shift stage does: it put 953 buffers in, some on D pins
  shared with functional paths (``u_ret.g_port[1].u_merge.o_beat[261]``, fed by ``rsp1_ready``),
  and the functional repair then stopped at -17.5 ps (TNS -153.9 ps).
* The routed shift-mode repair on the partition, for its own shift-mode hold miss (-7.3 ps at FF in
  the rx lanes' FIFO reads): it put 860 buffers on the D pins of the lanes' head and next
  registers, which also end functional fclk paths, and the partition's setup went from +4.2 to
  -77.5 ps (TNS -6.86 ns). The partition was left as it was.
* The routed repair with its slew and capacitance pass (above).

Flow figures
------------

==================  ===============  ===============
The flow's timer    Run 15           Run 18
==================  ===============  ===============
Setup, slow         -53.4 ps         -1.6 ps
TNS, slow           -3.6 ns          -2.7 ps
Hold, slow          -13.2 ps         -13.2 ps
Setup, fast         +30.8 ps         +30.8 ps
Hold, fast          -5.7 ps          +6.8 ps
Shift hold          -25.7 ps         +6.9 ps
Router violations   0                0
Utilization         64.0%            64.4%
==================  ===============  ===============

The functional repair kept two rounds. The first resized 438 cells and put about 5,300 hold buffers
on scan inputs (SI), whose shift paths the flow's constraints time with scan_en free and which
routing had left under the 2 ps margin; the second resized 116 cells and added 80. Its hold repair
also tried the request lanes' output hold each round, which no cell at the top can change, since the
lane ports join the partition pins directly. The shift repair added 1,153 hold buffers for 77
endpoints. The scan shift simulation passes through every chain (54,850 shifts),
the final netlist is proved equal to the RTL (``make equiv-aiu``), and the CI gate passes with the
pending list updated. The gate-level bench, with the bench of run record 19, passes from all 48
starts on the synthesized and the routed netlist (``signoff run signoff/aiu.toml --only gatesim
-j 6 --out build/so/gs17``, 109 minutes; its one failed item is the stale ``aiu:gatesim`` row of
``signoff/pending``, now removed).

Sign-off timing
---------------

``signoff run signoff/aiu.toml --only parasitics,corners,slack,electrical -j 2 --out build/so/t17``
on the run-18 layout, worst slack from ``timing/MODE/CORNER``, against run 15 (record 15):

=======  ========  ==========================  ==========================
Mode     Corner    Setup, run 15 / run 18      Hold, run 15 / run 18
=======  ========  ==========================  ==========================
func     SS        -42.8 (175) / +2.1 ps       -4.1 (520) / -4.1 (520) ps
func     TT        +36.1 / +36.1 ps            +2.2 / +6.4 ps
func     FF        +37.8 / +37.8 ps            +0.2 / +6.5 ps
shift    SS        -751.2 (8) / +223.3 ps      -0.3 (2) / +16.9 ps
shift    TT        -529.2 (8) / +360.5 ps      -13.8 (49) / +11.4 ps
shift    FF        -400.6 (8) / +425.5 ps      -27.0 (75) / +6.5 ps
=======  ========  ==========================  ==========================

The run-15 shift setup misses were the scan outputs, which the shift SDC of commit 9c58bdd now times
from the falling edge; the whole run of record 17 saw that change on the run-15 layout too. The
slack check passes 35 of its 36 items, against 28 in run 15::

    OPEN  slack        35 of 36 items passed, 4692 s
            fail output_hold/func/SS: -0.004124 ns (at least 0), u_chan0/tx_data0[41] to ch0_tx_data0[41]; 520 of 2445 endpoints miss, by 0.5631 ns in all
    OPEN  electrical   10 of 13 items passed, 4666 s
            fail slew/func/SS: 1 pins over; worst rebuffer34810/A 0.3338 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst rebuffer34810/A 0.3338 ns (at most 0.32)
            fail port_buffers: 2594 ports meet logic with no buffer or pad between: ch0_rx_data0[0], ...

The project's own checks on this layout (``make own-checks-aiu`` with the parasitics of the run
above): fclk insertion 541.4 ps and skew 78.6 ps block-wide, 32.2 ps in each partition (met); the
rx lane trees 145 to 175 ps deep (open, as before); the lane report met at both corners with 4.3 ps
of hold margin at the top's pins; SLVT 13.1% of the top's cells; utilization 64.4%; flat timing as
in run 15 (functional setup -575.6 ps and hold -262.4 ps at the slow corner, shift setup met and
hold -79.7 ps), from paths that the flat view times without the partition's exceptions.

Remaining classes
-----------------

* The request lanes' hold at the top's pins at SS (-4.1 ps on 520 bits, as in run 15).
  The partition balances its window with about 5 ps on each side in the flow's timer, and the
  top's fclk tree adds its rise and fall difference to the forwarded edge, so the window cannot be
  moved at the top. It stays in ``signoff/pending``.
* One slew miss at SS in both modes, ``rebuffer34810/A`` at 0.334 ns against 0.32 ns, a 128 um net
  driven by a BUFx3, which run 15 had too. The routed repair leaves it because its slew pass is off.
* The port buffer item of the electrical check, as before.
