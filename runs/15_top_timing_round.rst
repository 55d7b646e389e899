Top timing round: partition views, scan order, equivalence pins
================================================================

Run 15 takes the routed top of run 13 from -198.8 ps of sign-off setup slack at SS to -42.8 ps, and
its request-lane hold from -32.0 to -4.1 ps, with two changes of constraints and scan order and no
RTL change. It also closes the two equivalence items of the top's sign-off configuration.

Starting point
--------------

The sign-off command's timing of the run-13 layout (``build/so/aiu_timing``, run record 14),
functional mode:

=======  =========================  ==================================
Corner   Setup (ps), endpoints      Hold (ps), endpoints
=======  =========================  ==================================
SS       -198.8, 745                -32.0, 1,344 (request lanes)
TT       -60.2                      -13.2 (request lanes)
FF       +15.6                      -3.3 (request lanes)
=======  =========================  ==================================

Run record 14 gave the hold column as +53.6, +80.3 and +95.7 ps: those are the register endpoints
alone. The same reports hold the output checks of the request lanes, which miss at every corner.

Diagnosis
---------

*Request lanes.* At the top the lanes' data and forwarded clock are arcs of the partition's timing
view (``u_chan*/tx_data*`` and ``u_chan*/tx_clk*`` from ``u_chan*/fclk``). The views are written
with the partition's own constraints, derates included, so each arc comes as a min and a max table
that already differ by the 5% early and late derates (287.6 against 263.9 ps for ``tx_clk0`` at
SS). The top's SDC then derated those arcs by 5% again, which took about 30 ps from each side of
the 270 ps window. A timer session of our own, on the run-13 layout with the sign-off command's
SS extraction and the top's SDC, gave the lanes before and after setting the partition cells'
derate to 1.0:

=============================  ===========  ===========
Lane check at SS               Before       After
=============================  ===========  ===========
Hold, worst (ch1_tx_data0)     -31.96 ps    -1.96 ps
Setup, worst (ch3_tx_data3)    -1.09 ps     +28.96 ps
=============================  ===========  ===========

The window keeps about 27 ps in all; what is left on the hold side is the top's fclk tree, whose
falling edges, which launch the forwarded clocks, are about 45 ps slower through its eight levels
than the rising edges that launch the data.

*Scan input.* The worst setup path ran from ``scan_in[0]`` into the scan input of
``u_cfg.u_node.u_acknowledge_sync.stage2``, a ring_clk flop that the stitching put first in chain
0. In functional mode ``scan_in`` is timed against fclk (270 ps after its mean arrival), so the
pin's budget and its wire fell under the one-period bound of the fclk to ring_clk crossing.

Changes
-------

* ``constraints/aiu/func.sdc`` and ``shift.sdc``: the partition cells (``*/aiu_chan``) take a
  cell derate of 1.0, with the reason in the SDC; ``signoff/aiu.toml`` gives the same reason under
  ``[timing] depth_derates``. Every other cell and net keeps 5%, the join memories 10%. Read flat,
  with the partitions' netlists in place of their views, the lines match nothing and are skipped.
* ``flow/aiu/scan_stitch.tcl``: chain 0 starts on its first fclk flop and takes the ring_clk
  flops after it, behind a lockup latch as before.
* ``signoff/aiu.toml``: ``[[inserted]]`` holds ``u_chan0/scan_in*`` at 0 besides ``scan_en``. The
  layout threads the top's chains through its own flops and lockup latches into those pins, where
  the RTL joins them to the ``scan_in`` ports; inside the partition they are read only while
  ``scan_en`` is 1.

The top was rebuilt from synthesis (the SDC is an input of synthesis) to GDS with
``make THREADS=8 aiu-final aiu-gds``, about 25 minutes. The scan shift simulation passes through
every chain (``make scan-shift-aiu``: 54,850 shifts, chains of 13,689 to 13,700), the floorplan
checker and the CI gate pass with the pending list below, and utilization is 64.0% (72,513 of
113,302 um2). Global routing ended with 1,387 tracks over the adjusted capacity on 1,364 edges and
no edge short of tracks (run 13: 2,949 on 2,807), and detailed routing with no violation.

Flow figures
------------

==================  ===============  ===============
The flow's timer    Run 13           Run 15
==================  ===============  ===============
Setup, slow         -181.1 ps        -53.4 ps
TNS, slow           -38.4 ns         -3.6 ns
Hold, slow          -41.4 ps         -13.2 ps
Setup, fast         +9.3 ps          +30.8 ps
Hold, fast          -8.8 ps          -5.7 ps
Router violations   0                0
==================  ===============  ===============

The flow's timer loads both corners in one session, and its hold figures differ from the sign-off
command's: its fast-corner miss is on ten request skid inputs of ports 0 and 1, which the sign-off
timing at FF passes.

Sign-off timing
---------------

``signoff run signoff/aiu.toml --only parasitics,corners,slack,sdc --out build/so/t1 -j 2`` on
the run-15 layout, worst slack and the count of failing endpoints from ``timing/MODE/CORNER``:

=======  ========  ===============================  ================================
Mode     Corner    Setup                            Hold
=======  ========  ===============================  ================================
func     SS        -42.8 ps, 175 (TNS -1.76 ns)     -4.1 ps, 520 request-lane bits
func     TT        +36.1 ps                         +2.2 ps
func     FF        +37.8 ps                         +0.2 ps
shift    SS        -751.2 ps, 8 (scan_out)          -0.3 ps, 2 (u_cfg.captured)
shift    TT        -529.2 ps, 8 (scan_out)          -13.8 ps, 49 (u_cfg.u_node)
shift    FF        -400.6 ps, 8 (scan_out)          -27.0 ps, 75 (u_cfg.u_node)
=======  ========  ===============================  ================================

The classes left at SS in functional mode are:

* port 2's join arrival register (``arrival_held``, -42.8 ps) from the return buffer's head flags,
  through four hold buffers that the tree stage's hold repair put at the endpoint, which also ends a
  short path; port 2's merge data register (``d_beat``, -30.7 ps) from the drain bank select; the
  join memories' write data (-30.0 ps);
* the response ready inputs into the merge output register (``rsp2_ready``, -18.9 ps; it was
  -111.3 ps in run 13, with three hold buffers on the pin and a capture clock 70 ps before the
  mean arrival that its budget counts from);
* the request lanes' hold at the top's pins (-4.1 ps), from the tree's rise and fall difference
  above.

In shift mode the eight ``scan_out`` ports miss setup at every corner (751 ps at SS): partition 3's
scan-output lockup latches launch them on the falling edge of scan_clk, and the top's shift SDC
counted each port's half period from the rising edge. The partition's shift SDC counts its own
``scan_out`` from the falling edge, and the top's now does the same. A timer session of our own on
this layout, with the SS extraction of the run above, then gives +4,287 ps of setup and +533 ps of
hold on those ports; the sign-off command has not timed them again. Shift-mode hold misses in the ring node's crossing registers (27.0 ps at
FF), where fclk's and ring_clk's trees both carry scan_clk; the flow's repair times these paths under
fclk and ring_clk, as crossings with no hold check. Run 13's layout had the same two classes (scan_out -529.6 ps at TT; hold -32.7 ps at TT on 299
endpoints and -26.1 ps at FF on 305). The slack check passed 28 of its 36 items.

Tried and left out
------------------

Two further ideas were built to GDS and judged by the flow's figures; neither is committed.

* A four-entry output queue in the response merge, read by a pointer, so that ``rsp_ready`` no
  longer loads the 280 bits of the output register. With the queue's entries behind inferred clock
  gates, the response outputs missed by 130.0 ps (TNS -46.3 ns), the gated entries being clocked
  about 100 ps after the top's mean arrival; with those gates left out in synthesis, by 79.4 ps
  (TNS -29.0 ns), the mux and the wires to the pins taking what the ready input had taken. The RTL
  stays frozen as it was.
* Setup repair on the global routes (``repair_timing -setup -setup_margin 10`` with incremental
  routing): -58.3 ps and TNS -4.2 ns, against -53.4 ps and -3.6 ns without it.

Equivalence
-----------

On the run-15 layout, with the configuration above, ``signoff run ... --only equiv`` passed 6 of 6
items (230 s) and ``--only rtl`` 6 of 6 (908 s), both noting that they compare with ``scan_en`` and
``u_chan0/scan_in*`` at 0. The two pending items that said the configuration could not name those
pins are removed.

Not run
-------

The sdc check of the sign-off run above, which judges the derates and their reason, runs the timing
audit, and it had not ended when this record was written; the run took no constrained, exceptions,
clocks, electrical, power or IR check, and no whole sign-off run has been made of this layout.
