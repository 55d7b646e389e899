=============================
Loupe-AIU chip integration
=============================

This note tells the chip team how to place ``aiu`` in the chip and connect it.
The rules come from the Loupe-AIU block specification, the Loupe-AIU
interface and the constraints in ``constraints/``. Where they disagree, the
interface document holds. The layout is still being improved, so positions
and sizes below are those of the current hand-off and move with it.

Views
=====

``make handoff`` gathers the views in ``build/handoff/`` and lists each file
with its size, checksum, commit and the target that wrote it in
``manifest.txt``. It fails when a view is missing or empty, and when the
top's ports-only module, abstract and timing views do not name the same pins
in the same directions.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Content
   * - ``aiu.gds``
     - The top's layout with both partitions' layouts merged in. The kit has
       no drawn view of the memories (``fakeram_256x64``,
       ``fakeram7_64x256``, ``fakeregfile_64x64``), so their cells are empty
       and the chip must bring their layout.
   * - ``aiu_chan.gds``, ``aiu_port.gds``
     - Each partition's own layout, as merged into ``aiu.gds``.
   * - ``aiu.lef``, ``aiu_chan.lef``, ``aiu_port.lef``
     - Abstracts. The top's blocks M1 to M9 over the whole die and has its
       supply pins on the M9 straps.
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - Timing views at the SS, TT and FF corners (section Black box).
   * - ``aiu.v``, ``aiu_chan.v``, ``aiu_port.v``
     - Final netlists of the three levels, with fill, decap and tap cells.
   * - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - Parasitics of each level's final layout, one file a corner. The kit
       has one set of extraction rules, so the three files carry the same
       values.
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - The constraints of each level in both modes, as the sign-off
       configurations read them. They take the mean clock arrival at the
       registers from ``at_mean_arrival``, a procedure of the sign-off
       command's SDC library, which the chip's timer must provide.
   * - ``aiu_ports.v``
     - The top's ports alone, written from the RTL.
   * - ``aiu_pin_order.csv``
     - The lane pins along the south edge (section Lane pins).
   * - ``lane_report_slow.txt``, ``lane_report_fast.txt``
     - The lane report on these netlists and parasitics. Its misses on the
       current layout are listed in ``signoff/pending`` (``aiu_lane_report``).

Instantiation
=============

The chip instantiates one ``aiu`` per slice. Its ports and their edges are
in the interface document, section Top ports. The crossbar ports are on the
north edge, port 0 to port 3 from west to east, with ``fclk`` and
``fab_rst_n`` at the centre. The links of the four channels are on the south
edge, each in front of its channel partition. The ring and test ports are on
the west edge. The current die is 481.356 x 562.410 um. The top routes
signals on M1 to M7 and its supply grid on M8 and M9, so the chip routes no
wire over the block.

Black box
---------

``aiu_ports.v`` is written by ``scripts/blackbox.py``, which elaborates the
RTL with every module below the top left out, so its widths and directions
are the RTL's. ``aiu.lef`` and the three ``aiu_<corner>.lib`` views are
written from the final top by ``flow/aiu/abstract.tcl``, one corner a
session, from the functional SDC without its driving cells.

The Liberty views carry the functional mode (``test_mode`` = 0,
``scan_en`` = 0) with the uncertainty and OCV derates of the SDC. Their arcs
are these.

* setup and hold of the crossbar inputs, ``ring_in_*`` and ``scan_in`` against
  their clocks, and of each ``ch<c>_rx_data<l>`` against its own
  ``ch<c>_rx_clk<l>``
* clock to output of the crossbar outputs, ``ring_out_*``, ``scan_out`` and
  ``ch<c>_tx_data<l>`` from ``fclk``, and the path from ``fclk`` to each
  ``ch<c>_tx_clk<l>``, so the request lane window can be checked at the
  chip's receiver
* a setup check of ``fab_rst_n`` and ``ring_rst_n``, from the one-period
  bound on their wires
* the pulse width of every clock pin and the period of ``fclk`` and
  ``ring_clk``.

They leave out the shift mode and ``scan_clk``, the paths inside the block
(including its own misses, listed in ``signoff/pending``), the crossings
between its clocks, and exceptions written with ``-through`` or ``-to``,
which the model writer drops. The false path to ``scan_out`` in functional
mode is one of them, so the view times ``scan_out`` from ``fclk`` where the
SDC does not.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Clock
     - Period
     - What the chip provides
   * - ``fclk``
     - 666.67 ps
     - Duty cycle 50 +- 1 % at the pin, driven by a leaf buffer of the chip's
       tree (``BUFx8_ASAP7_75t_R`` in the SDC). Its jitter and skew must fit
       the 20 ps setup and 8 ps hold uncertainty of the SDC. It must run
       during ``fab_rst_n``.
   * - ``ch<c>_rx_clk<l>``
     - 666.67 ps
     - From controller c, any phase, within 100 ppm of ``fclk``. The eight
       lanes of a channel are within one flit (666.67 ps) of one another at
       the pins. A clock may be stopped, and its lane then waits. In shift
       mode the tester holds every rx clock low.
   * - ``ring_clk``
     - 5.0 ns
     - Asynchronous to ``fclk``. It must run during ``ring_rst_n``.
   * - ``scan_clk``
     - 10.0 ns
     - Shift mode only.

Each ``ch<c>_tx_clk<l>`` is an output, ``fclk`` gated and inverted, with its
rising edge in the middle of its lane's data. It is held high while stopped
and in reset, and carries ``scan_clk`` inverted in shift mode.

Resets
======

Both resets are active low and asynchronous at the pin, and are synchronized
inside. Each may be asserted alone or with the other at any time. When both
are asserted, ``fab_rst_n`` must not rise before ``ring_rst_n`` (interface
document, section Resets). The SDC bounds each reset wire to one ``fclk``
period and gives it no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum
     - Notes
   * - ``fab_rst_n``
     - 16 ``fclk`` cycles
     - Resets the fclk domain of every level and, through a handshake per
       lane, each rx lane. A request offered in the first cycle that
       ``req<p>_ready`` is high is accepted. A lane whose rx clock is stopped
       comes up once the clock runs.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Ends on the second ``ring_clk`` rising edge after the release. A
       packet whose first byte is sampled on the third edge or later is
       handled. The ring master must not release it in the middle of a
       packet.

While the fclk domain is in reset, ``req<p>_ready``, ``rsp<p>_valid`` and
every ``ch<c>_tx_data<l>`` are 0 and every ``ch<c>_tx_clk<l>`` is held high.
While the ring is in reset, ``ring_out_valid`` is 0 and incoming ring bytes
are dropped. The effects of each reset in mid-traffic are in the interface
document, section Resets.

Configuration ring
==================

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*`` on the west
edge, through node 0 (the top) and nodes 1 to 4 (channel partitions 0 to
3). A packet is ten bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, and leaves five ``ring_clk`` cycles after it enters.
Byte 0 holds the op (0 read, 1 write), the node and the ``refused`` and
``done`` bits, byte 1 the register address and bytes 2 to 9 the data, least
significant byte first. The registers are listed in the interface document,
section Ring.

Software changes the hashes, ``BOUNDARY`` and ``LIMIT`` as follows.

1. Write the shadow registers 0x00 to 0x07 of node 0.
2. Write ``COMMIT`` (0x08). Every write to node 0 is refused while the
   commit is pending.
3. Read ``COMMIT`` until bit 2 (pending) is clear. Bits 1:0 then read 1 for
   accepted, 2 for refused as busy and 3 for refused as singular.

A commit is accepted only when the block is idle, with every accepted
request answered, every slot free, every partition empty and no request
accepted in the last four cycles, and when the 3 x 3 submatrix of rows 0 to
2 and columns 4 to 2 of each hash and the 2 x 2 submatrix of rows 0 and 1 and
columns 1 and 0 of the sector hash are invertible over GF(2). The chip must
therefore stop the crossbar's requests to the slice and wait for every
response before it commits. Data is not moved, so memory must be treated as
remapped. A commit pending across an ``fclk`` reset is normally refused as
busy and must be repeated.

A snapshot reads one fclk-domain value of a node, such as a counter, the
idle flag, an active register or an error record. Software writes the index
to ``SNAP_ADDR`` (0x09), waits for bit 0 of ``SNAP_STATUS`` (0x0B) and then
reads ``SNAP_DATA`` (0x0A).

Test mode and scan
==================

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``fclk``, ``ring_clk`` and the rx clocks
   * - ``shift``
     - 1
     - 1
     - A mux at the root of every domain selects ``scan_clk``

``test_mode`` and ``scan_en`` are static within a mode. The block has eight
chains, ``scan_in[i]`` to ``scan_out[i]``. Each runs through the top's own
registers, then chain i of channel partitions 0 to 3 and then chain i of port
partitions 0 to 3, with a lockup latch wherever a chain changes clock tree
and at each partition's scan outputs. In shift mode every data port is timed
to ``scan_clk`` with half its period on each side, and ``scan_out`` changes
after the falling edge of ``scan_clk``, because the last element of each
chain is a lockup latch.

Supply and bumps
================

The supply nets are ``VDD`` and ``VSS``. The top carries its main grid on M8
and M9, fed at modelled bump sites rather than along whole straps, and its
abstract has its supply pins on the M9 straps. The partitions' grids end at
their M6 pins, which the top's M7 straps reach, and the memories connect at
their M4 supply pins.
Static IR drop is budgeted at 1.5 % per rail at the top and 1.0 % inside a
partition, 2.5 % in all, and each memory is taken to draw 4 mW at full rate.

The IR figures assume the bump model of ``signoff/aiu.toml``, which
``scripts/bump_sources.py`` writes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Model
   * - Bump grid
     - 42 um across and 40 um up for each rail, the VSS grid offset from the
       VDD grid by half a pitch both ways, so that each bump lands on an M9
       strap of its rail
   * - Pad
     - 16 um, feeding the M9 strap of its rail under it
   * - Feed points
     - Nine points 2 um apart along that strap for each bump
   * - First column and row
     - VDD at x = 5.08 um, y = 20 um; VSS at x = 26.08 um, y = 40 um
   * - Extent
     - 12 columns by 14 rows for each rail, points between y = 1.071 and
       561.339 um, where the M9 straps end

The model covers the three-level die of 481.356 x 562.410 um. The chip's
bumps must give each rail at least the modelled pads and pitch over the whole
die.

Port budgets
============

The functional budgets of ``constraints/aiu/func.sdc`` count from the mean
clock arrival at the block's registers, except the lanes, which count from
their own clock pins. A chip path may take what the block leaves.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Input delay (max, min)
     - Output delay (max, min)
     - Clock
   * - ``req<p>_*`` inputs, ``rsp<p>_ready``
     - 270 ps, 0
     -
     - ``fclk``
   * - ``req<p>_ready``, ``rsp<p>_*`` outputs
     -
     - 300 ps, 0
     - ``fclk``
   * - ``ch<c>_tx_data<l>``
     -
     - 270 ps, -270 ps
     - ``ch<c>_tx_clk<l>`` (forwarded)
   * - ``ch<c>_rx_data<l>``
     - 486.67 ps, 180 ps
     -
     - ``ch<c>_rx_clk<l>``
   * - ``ring_in_*``, ``ring_out_*``
     - 2500 ps, 0
     - 2500 ps, 0
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 270 ps, 0
     - 300 ps, 0
     - ``fclk``
   * - ``fab_rst_n``, ``ring_rst_n``
     - at most 666.67 ps of wire, no hold
     -
     - none

In shift mode every data port has 5000 ps, half the ``scan_clk`` period, on
each side, and only setup is checked on the functional ports.

The SDC drives the crossbar, ring and test inputs with ``BUFx4_ASAP7_75t_R``,
the clock pins and the return lanes with ``BUFx8_ASAP7_75t_R``, loads the
crossbar, ring and scan outputs with 10 fF and the request lanes with 15 fF.
Every clock has 20 ps of setup and 8 ps of hold uncertainty, and every cell
and net 5 % of OCV derate.

Lane pins
=========

``doc/pin_order.csv`` lists the 2,624 lane pins of the current layout, and
the hand-off writes the same table as ``aiu_pin_order.csv`` for the layout it
was built from. Each file says at its top which layout and commit gave it.
Its columns are the channel, the order along the edge, the pin, the link
(request or return), the lane, the bit (``clock`` for a lane's clock pin),
the direction at the block, the layer, and the pin centre in um from the
die's lower left corner. The table is written by ``scripts/pin_order.py``
from the final DEF, and ``make pin-order`` writes the committed copy again.

The pins of channel c lie in front of channel partition c. Its request lanes
take the west half and its return lanes the east half, lane 0 furthest west
in each half, with each lane's clock pin in the middle of its data pins. The
interface document gives this as the order that the controller side sees,
so the controller's link bumps of channel c, counted from the west, take the
rows of channel c in the order column. Bit b of ``ch<c>_tx_data<l>`` is bit b
of the controller's request lane l, whose bits 41:40 are the alignment field
and 39:0 payload bits 40l + 39 to 40l. Bit b of ``ch<c>_rx_data<l>`` comes
from bit b of its return lane l in the same way, with 36 payload bits a lane.

What the chip must guarantee
============================

* ``fclk`` at 666.67 ps with a duty cycle of 50 +- 1 % at the pin, and jitter
  and skew within the SDC's uncertainty.
* Crossbar inputs that arrive within 270 ps of the ``fclk`` edge and change
  no earlier than it, and outputs captured within 300 ps, both counted from
  the block's mean clock arrival at its registers. The crossbar keeps the
  valid and ready rules of the interface document, section Handshakes.
* On each request lane, the wiring from the block's pins to the controller
  keeps data and clock matched, because the block guarantees the 270 ps
  window on either side of the ``ch<c>_tx_clk<l>`` rising edge at its own
  pins only.
* Each controller's rx data valid 180 ps before and after its clock's
  rising edge at the block's pins, its rx clock within 100 ppm of ``fclk``,
  its lanes within one flit of one another, and the controller obligations
  of the interface document, section Link.
* Resets asserted for at least their minimum lengths, with their clocks
  running, ``ring_rst_n`` never released in the middle of a packet, and,
  when both are asserted, ``fab_rst_n`` released no earlier than
  ``ring_rst_n``.
* A commit only while the slice is idle.
* ``test_mode`` and ``scan_en`` static within a mode, and the rx clocks held
  low in shift mode.
* Bumps at least as dense as the bump model, and the memories' layouts in
  place of the empty cells.
