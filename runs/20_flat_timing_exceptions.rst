Flat timing with the partitions' exceptions
===========================================

Run 20 times the routed top of run 18 flat, with the four routed partitions' netlists and
parasitics in place of their views, once the partitions' own exceptions are read under the top's
names. The layout is unchanged; only the own check ``make flat-timing-aiu`` changed.

Cause
-----

Until now the flat view read only the top's constraints. Those leave out what the partition's
constraints say inside it, because the sign-off command times the partitions through their Liberty
views, which hold those exceptions already. Read flat, two kinds of path were timed that neither
level times:

* the return lanes' FIFO words into fclk registers (``entries`` into ``head`` and ``next``), which
  the partition bounds as crossings to one fclk period with no hold check. They gave the worst
  functional hold, -262.4 ps at the slow corner;
* the top's scan paths into the partitions' scan inputs in functional mode. The top's constraints
  end them at the partitions' ``scan_in`` pins, which are cell pins to the sign-off command and
  hierarchical pins in the flat view, where no path ends. They gave the worst functional setup,
  -575.6 ps.

In shift mode the flat view timed hold on the partitions' functional pins, which the partition's
shift constraints cut (the item that stands open as the partition's ``constrained`` row), and gave
-79.7 ps from the top's command queues into the partitions' input registers.

Change
------

``constraints/aiu/flat_func.sdc`` and ``constraints/aiu/flat_shift.sdc`` hold the partition's
exceptions under the top's clock and pin names: the 32 return-lane crossings with their bounds, a
false path through the partitions' scan inputs in functional mode, and the shift-mode hold cuts
through the partitions' functional pins. ``scripts/flat_timing.tcl`` reads the file of its mode
after the top's constraints. The sign-off command does not read them.

Result
------

``make flat-timing-aiu`` on the layout of run 18 (the sign-off command's netlist and parasitics of
the top from its timing run on that layout, and of the partition from run 13), in ps:

================  ====================  ====================
Mode, corner      Before                After
================  ====================  ====================
func, slow        -575.6 / -262.4       -15.5 / -25.2
func, fast        -131.2 / -208.4       +26.9 / +0.1
shift, slow       +47.1 / -79.7         +47.1 / +11.4
shift, fast       +295.7 / -58.5        +295.7 / -11.8
================  ====================  ====================

Setup / hold, worst slack. What is left:

* Functional setup at the slow corner, -15.5 ps (TNS -299.6 ps): the top's response merge registers
  into the crossbar outputs (``u_ret.g_port[1].u_merge.o_beat[16]`` to ``rsp1_rdata[16]``).
* Functional hold at the slow corner, -25.2 ps: the request lanes at the top's pins
  (``u_chan0/u_tx.u_lane0.launch[41]`` to ``ch0_tx_data0[41]``), the class that sign-off times at
  -4.1 ps.
* Shift-mode hold at the fast corner, -11.8 ps: the partitions' rx FIFO reads
  (``u_rx.g_lane[1].u_lane.entries[257]`` into ``head[29]``), the partition's own shift-mode miss
  (-6.7 ps alone), about 5 ps worse flat.

How far the flat figures can be trusted
---------------------------------------

The flat check runs in the flow's timer. On the same layout, read with the partition views as the
sign-off command reads it, a session of that timer at the slow corner gives -17.3 ps of setup on
``rsp1_rdata[16]`` and -14.4 ps of hold on ``ch0_tx_data0[41]``, where the sign-off command gives
at least +2.1 ps and -4.1 ps. Two differences were seen in the reports:

* the crossbar ports' budgets count from the register of mean clock arrival that the sign-off
  command's helper picks when the constraints are read. The flow's timer picked
  ``u_ret.g_port[3].u_buffer.entry[0][2][143]`` (440.1 ps), the sign-off command
  ``u_ret.g_port[1].u_join.slot_tag[22][4]``;
* on the request-lane hold path the arrival and the forwarded clock's latency agree to 1 ps, but the
  flow's timer credits 25.7 ps of clock reconvergence pessimism where the sign-off command credits
  36.9 ps.

So the flat figures are read against the same timer's view-based ones: flat, the lane hold is about
11 ps worse than through the views, and the crossbar output setup about 2 ps better. A flat session
in OpenROAD itself, which the sign-off command uses, was not run.
