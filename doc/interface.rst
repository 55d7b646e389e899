=====================
Loupe-AIU interface
=====================

The block faces the GPU crossbar on its north edge with four request ports and
four response ports, and faces four HBM3 controllers on its south edge with a
link of eight request lanes and eight return lanes each. A configuration ring
on the west edge loads the hashes and reads counters and error records. Every
crossbar port is a valid/ready interface on fclk. The links are
source-synchronous, and the ring runs on its own slow clock.

Crossbar ports
==============

Ports of ``aiu``, for p = 0 to 3. All are on fclk.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req<p>_valid``
     - in
     - 1
     - a request is offered
   * - ``req<p>_ready``
     - out
     - 1
     - the block takes it (register output)
   * - ``req<p>_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``req<p>_addr``
     - in
     - 40
     - sector address of the line (bits [1:0] are ignored)
   * - ``req<p>_mask``
     - in
     - 4
     - bit s names sector s of the line
   * - ``req<p>_tag``
     - in
     - 10
     - returned with every beat of the request
   * - ``req<p>_wdata``
     - in
     - 256
     - write data, byte b in bits [8b+7:8b]
   * - ``req<p>_wstrb``
     - in
     - 32
     - byte b is written when bit b is set
   * - ``rsp<p>_valid``
     - out
     - 1
     - a response beat is offered (register output)
   * - ``rsp<p>_ready``
     - in
     - 1
     - the crossbar takes it
   * - ``rsp<p>_tag``
     - out
     - 10
     - tag of the request
   * - ``rsp<p>_sector``
     - out
     - 2
     - sector of this beat
   * - ``rsp<p>_last``
     - out
     - 1
     - last beat of the request
   * - ``rsp<p>_write``
     - out
     - 1
     - write acknowledgement (the request's write flag on error beats)
   * - ``rsp<p>_error``
     - out
     - 1
     - the sector failed or the request was refused
   * - ``rsp<p>_rdata``
     - out
     - 256
     - read data, zero on acknowledgements and error beats

Handshakes
----------

A request or a beat is transferred on a rising fclk edge at which valid and
ready are both high. While valid is high and ready low the sender must hold
valid and every payload bit stable. The block follows this rule on the
response ports, and the crossbar must follow it on the request ports. Valid
never depends on ready in the same cycle. Each port takes at most one request
and sends at most one beat per cycle. The block neither checks nor needs tags
to be unique. A request's wdata and wstrb are ignored for a read.

Address map
===========

The sector addresses of a request are a = {``req_addr[39:2]``, s} for every set
bit s of the mask. All sectors of one request share a[39:5], and a[39:5]
selects the region.

.. list-table::
   :header-rows: 1

   * - Condition (B = BOUNDARY, L = LIMIT, 35 bits each)
     - Region
   * - a[39:5] > L
     - outside the map
   * - a[39:5] < B
     - line region
   * - otherwise
     - sector region

Both registers count blocks of 32 sectors, so every region boundary is a
multiple of the block spanned by the dropped bits a[4:2]. Two addresses in
different regions then differ in a[39:5], and they cannot meet at one
channel-local address. After reset the boundary is 0 (everything is in the
sector region) and the limit is all ones (nothing is outside).

Hashes
------

Each hash is three 40-bit rows. Row 0 gives ``channel[0]``, row 1
``channel[1]`` and row 2 the pseudo-channel, each as the XOR of the address
bits that the row selects (out[k] = ^(row[k] & a)).

* Line region: the line hash is applied to a with a[1:0] forced to zero, so all
  sectors of a line go to one channel and pseudo-channel. Columns 1 and 0 of
  the line hash have no effect.
* Sector region: the sector hash is applied to each sector address.

The bits a[4:2] are dropped in both regions, and the channel-local address is
{a[39:5], a[1:0]}, 37 bits. A line-region read carries {a[39:5], 00} and names
its sectors by its mask. A write carries {a[39:5], s} in either region.

A commit is accepted only when all of these hold:

* the block is idle (every accepted request answered, every slot free, every
  partition's queues, staging, outstanding table and return buffer empty, and
  no request accepted in the last four cycles, because the idle flags reach
  the commit logic through registers)
* the 3 x 3 submatrix of rows 0 to 2 and columns 4 to 2 of each hash is
  invertible over GF(2), so the eight values of a[4:2] reach eight different
  (channel, pseudo-channel) pairs and no two addresses share a location
* the 2 x 2 submatrix of rows 0 and 1 and columns 1 and 0 of the sector hash is
  invertible, so the four sectors of a line reach four different channels.

A commit changes where every address lives. Data written before it is not
moved, so software must treat memory as remapped.

.. list-table:: Reset values (shadow and active)
   :header-rows: 1

   * - Row
     - Line hash
     - Sector hash
   * - 0
     - ``40'h00_0002_4924`` (bits 2, 5, ..., 17)
     - ``40'h00_0000_4925`` (bits 0, 2, 5, ..., 14)
   * - 1
     - ``40'h00_0004_9248`` (bits 3, 6, ..., 18)
     - ``40'h00_0000_924A`` (bits 1, 3, 6, ..., 15)
   * - 2
     - ``40'h00_0009_2490`` (bits 4, 7, ..., 19)
     - ``40'h00_0009_2490`` (bits 4, 7, ..., 19)

For example, a read with ``req_addr`` = ``40'h12340`` and mask ``4'hF`` in the
sector region goes with the reset hashes to channels 1, 0, 3 and 2 for sectors
0 to 3, all on pseudo-channel 0, at local addresses ``37'h2468`` to
``37'h246B``. In the line region the same request is one command to channel 1,
pseudo-channel 0, at local address ``37'h2468`` with mask ``4'hF``.

Request outcomes
================

The class of a request is decided from its mask, its write flag and its region.
Every accepted request gets at least one beat, and a request whose beats are
all sent has no further effect.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Outcome
   * - read, one mask bit
     - One read command. One beat (bypass) with ``write`` = 0 and ``last`` = 1.
   * - write, one mask bit
     - One write command. One beat with ``write`` = 1, ``sector`` = s,
       ``last`` = 1 and ``rdata`` = 0. A write with every strobe set takes one
       flit, any other strobe pattern two (a write with no strobe changes no
       byte and is still acknowledged).
   * - read, two or more mask bits
     - Joined. A slot of the port is taken. In the line region one command
       carries the mask, and in the sector region each set bit becomes its own
       command. One beat per requested sector, in increasing sector order, on
       consecutive cycles while ``rsp_ready`` is high, with ``last`` on the
       final beat.
   * - mask = 0
     - One error beat, no memory access.
   * - write, two or more mask bits
     - One error beat, no memory access.
   * - any sector outside the map (read or write)
     - One error beat, no memory access.

An error beat made at the top has ``error`` = 1, ``last`` = 1, ``write`` equal
to the request's write flag, ``rdata`` = 0, and ``sector`` equal to the lowest
set bit of the mask (0 when the mask is zero).

A sector can also fail in the memory system. Its beat then has ``error`` = 1
and ``rdata`` = 0. In a joined line every beat carries ``error`` = 1 once any
of its sectors failed, because the tracker keeps one error flag per slot, and
the sectors that did arrive keep their data. The
causes are a data error reported by the controller, data that arrived
uncorrectable, and a channel that went down with the sector outstanding. A
write whose acknowledgement has ``error`` set may or may not have changed
memory. A joined line with a failed sector also leaves an error record (see
Ring).

Meeting on one resource
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - One port, one sector
     - Take effect in request order. A read sees every earlier write of that
       port to the sector, and of two writes the later one stays. This holds
       whatever the acknowledgements' timing and in both regions.
   * - Two ports, one sector
     - The order is free. Each write takes effect whole, with all its strobed
       bytes together.
   * - One joined line
     - Its beats are never interleaved with other beats on the port. The line
       is not atomic: another port's write to one of its sectors may be seen by
       some sectors and not others.
   * - One port, different requests
     - Beats of different requests leave in any order. A bypass beat may pass
       an earlier joined line, and error beats made at the top may pass
       anything.
   * - One slot
     - A slot serves one joined read at a time and is freed after its last beat
       is accepted. When a port has no free slot its next joined read waits at
       R2, and the port stops taking requests. It waits in the same way while
       the port has more than 2 x ``OUTSTANDING`` - 8 sectors of joined reads
       out at the channels (56 at 32, see the Loupe-AIU block specification,
       Sizing parameter and depths), not yet returned by a partition, so that
       it never has more than 2 x ``OUTSTANDING`` (64) out.
   * - One bank
     - A drain read wins. A losing return waits in the bank's write buffer, and
       nothing is lost or reordered at the port.
   * - One channel
     - Up to two commands a cycle from different ports, round-robin. One
       port's commands reach the channel in request order. Each port has at
       most 20 sectors out to one channel, reads and writes alike, counted
       from the grant until the channel hands the answer on. A request that
       would pass this waits at R2, and the port stops taking requests
       meanwhile. The other ports are therefore served however long a port's
       ``rsp_ready`` stays low.
   * - One pseudo-channel queue
     - Commands enter in arrival order (``cq0`` before ``cq1`` in one cycle),
       including a write whose data waits in the hold buffer, and issue in
       queue order. The controller executes them in link order.
   * - One response port
     - Bypass beats, joined lines and error beats share it. The order among
       them is free.
   * - A commit and traffic
     - A commit is refused (busy) unless the block is idle. Each request is
       hashed whole with one configuration, the old or the new one.
   * - One error record
     - A slot's record is that of the last line in it that failed. A later
       failed line in the same slot replaces it, and a line that completes
       without error leaves it as it was. Records of different ports are
       written in turn and none is lost.
   * - A snapshot and a record write
     - A snapshot of an error record takes the metadata macro ahead of a
       record write in the same cycle and reads the record as it was. The
       write follows in a later cycle.
   * - One ring register
     - Packets to one node take effect in the order they reach it, each write
       on its last byte, so a packet sees every write of the packets before
       it.
   * - A snapshot and reads of its node
     - While a snapshot is pending, ``SNAP_STATUS`` reads 0 and ``SNAP_DATA``
       keeps the value of the last snapshot that completed.

Interface timing
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Timing at the block pins, both corners with OCV
   * - ``req*`` and ``rsp_ready`` inputs
     - input delay 270 ps after fclk at the pin
   * - ``req_ready`` and ``rsp*`` outputs
     - output delay 300 ps (valid 300 ps before the next fclk edge)
   * - ``ch<c>_tx_data<l>``
     - valid at least 270 ps before and 270 ps after the rising edge of
       ``ch<c>_tx_clk<l>``
   * - ``ch<c>_rx_data<l>``
     - valid 180 ps before and 180 ps after the rising edge of
       ``ch<c>_rx_clk<l>``
   * - ``ring_in_*``, ``ring_out_*``
     - half the ring_clk period (2.5 ns) on each side
   * - ``scan_in``, ``scan_out``
     - shift mode only, half the scan_clk period on each side
   * - ``fab_rst_n``, ``ring_rst_n``
     - asynchronous, synchronized inside
   * - ``test_mode``, ``scan_en``
     - static within a mode

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock
     - Relation
   * - ``fclk``
     - 666.67 ps, duty cycle 50 +- 1 % at the pin
   * - ``ch<c>_tx_clk<l>``
     - fclk inverted and gated, driven by the block, so its rising edge falls
       in the middle of its lane's data. Held high while stopped.
   * - ``ch<c>_rx_clk<l>``
     - 666.67 ps from the controller, any phase, within 100 ppm of fclk. The
       eight lanes of a channel are mesochronous, with a lane-to-lane spread of
       at most one flit (666.67 ps) at the pins.
   * - ``ring_clk``
     - 5.0 ns, asynchronous to fclk
   * - ``scan_clk``
     - 10.0 ns, used in shift mode only

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Interface
     - Ports (p, c = 0 to 3, l = 0 to 7)
     - Edge
     - Notes
   * - crossbar request p
     - ``req<p>_valid``, ``req<p>_ready``, ``req<p>_write``,
       ``req<p>_addr[39:0]``, ``req<p>_mask[3:0]``, ``req<p>_tag[9:0]``,
       ``req<p>_wdata[255:0]``, ``req<p>_wstrb[31:0]``
     - north
     - port 0 to 3 west to east, request pins then response pins
   * - crossbar response p
     - ``rsp<p>_valid``, ``rsp<p>_ready``, ``rsp<p>_tag[9:0]``,
       ``rsp<p>_sector[1:0]``, ``rsp<p>_last``, ``rsp<p>_write``,
       ``rsp<p>_error``, ``rsp<p>_rdata[255:0]``
     - north
     -
   * - request lane l of channel c
     - ``ch<c>_tx_data<l>[41:0]`` out, ``ch<c>_tx_clk<l>`` out
     - south
     - in front of partition c
   * - return lane l of channel c
     - ``ch<c>_rx_data<l>[37:0]`` in, ``ch<c>_rx_clk<l>`` in
     - south
     - in front of partition c
   * - ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]`` in, ``ring_out_valid``, ``ring_out_data[7:0]``
       out
     - west
     -
   * - test
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` in,
       ``scan_out[7:0]`` out
     - west
     -
   * - fabric clock and reset
     - ``fclk``, ``fab_rst_n`` in
     - north
     - centre

On the south edge each partition's request lanes take the west half and its
return lanes the east half, lane 0 furthest west in each half, with each lane's
clock pin in the middle of its data pins. This is also the pin order that the
controller side sees.

Partition ports
===============

``aiu_chan`` has the link ports of one channel without the ``ch<c>_`` prefix
(``tx_data<l>[41:0]``, ``tx_clk<l>``, ``rx_data<l>[37:0]``, ``rx_clk<l>``) on its
south edge, the timing of the top's link pins, and these others.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fclk``, ``fab_rst_n``
     - in
     - 1
     - fabric clock and reset, from the top's fclk tree and reset pin
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and reset
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains (in on the west edge, out on the east edge)
   * - ``chan_id``
     - in
     - 2
     - channel number, tied at the top (the ring node is 1 + ``chan_id``)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring from the previous node (west edge)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring to the next node (east edge)
   * - ``cq0_valid``, ``cq1_valid``
     - in
     - 1
     - a command on input 0 or 1
   * - ``cq<i>_write``
     - in
     - 1
     - write
   * - ``cq<i>_pc``
     - in
     - 1
     - pseudo-channel
   * - ``cq<i>_addr``
     - in
     - 37
     - channel-local address, whose bits [1:0] are the sector for a write and a
       sector-region read, 0 for a line-region read
   * - ``cq<i>_mask``
     - in
     - 4
     - sectors, one-hot for writes and in the sector region
   * - ``cq<i>_ctx``
     - in
     - 13
     - context: {0, port[1:0], tag[9:0]} bypass, {1, port[1:0], 0000,
       slot[5:0]} joined
   * - ``cq<i>_wdata``
     - in
     - 256
     - write data
   * - ``cq<i>_wstrb``
     - in
     - 32
     - byte strobes
   * - ``cq_credit``
     - out
     - 2
     - bit k pulses once per freed entry of pseudo-channel queue k
   * - ``cr_valid``
     - out
     - 1
     - one returned sector
   * - ``cr_ctx``
     - out
     - 13
     - its context
   * - ``cr_sector``
     - out
     - 2
     - sector within the line
   * - ``cr_write``
     - out
     - 1
     - write acknowledgement
   * - ``cr_error``
     - out
     - 1
     - the sector failed
   * - ``cr_cause``
     - out
     - 2
     - 0 none, 1 controller status, 2 uncorrectable data, 3 channel down
   * - ``cr_ltag``
     - out
     - 6
     - link tag the sector travelled under
   * - ``cr_rdata``
     - out
     - 256
     - read data, zero for acknowledgements and errors
   * - ``cr_credit``
     - in
     - 4
     - bit p pulses once per freed entry of port partition p's return buffer
       held for this partition
   * - ``chan_idle``
     - out
     - 1
     - queues, staging, outstanding table and return buffer all empty

The command and return signals are on the north edge and are registered at
both ends. The top takes 400 ps of the period and the partition 267 ps, so the
partition is signed off with 400 ps of input and output delay on them, counted
from the mean fclk arrival at its registers. The top may
send a command to a pseudo-channel queue only while it holds one of that
queue's 16 credits, which it holds at reset and regains on ``cq_credit``. Two
writes in one cycle, or a write while the partition's hold buffer is full, are
limited by the rule in the Loupe-AIU block specification, Request pipeline. The
partition sends a return for port p (``ctx[11:10]``) only while it holds a
credit for p. It holds 5 at reset.

Port partition ports
====================

Ports of ``aiu_port``. Every output comes from a register and every input goes
to one, except ``rsp_ready``, which enables the response output register as it
does at the top's pin. The top connects port partition p to the ``rsp<p>_*``
pins, and all four to the same return transport registers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fclk``, ``fab_rst_n``
     - in
     - 1
     - fabric clock and reset, synchronized inside as at the top
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains (in on the west edge, out on the east edge)
   * - ``ret<c>_valid``
     - in
     - 1
     - a return of channel c for this port, c = 0 to 3
   * - ``ret<c>_ctx``, ``ret<c>_sector``, ``ret<c>_write``, ``ret<c>_error``,
       ``ret<c>_cause``, ``ret<c>_ltag``, ``ret<c>_rdata``
     - in
     - 13, 2, 1, 1, 2, 6, 256
     - the return as the channel partition sends it on ``cr_*``
   * - ``ret_credit``
     - out
     - 4
     - bit c pulses once for each entry of channel c that leaves the port
       return buffer, and goes to ``cr_credit[p]`` of channel partition c
   * - ``alloc_valid``, ``alloc_slot``, ``alloc_tag``, ``alloc_mask``
     - in
     - 1, 6, 10, 4
     - a join slot allocated to a request with this tag and mask
   * - ``free_valid``, ``free_slot``
     - out
     - 1, 6
     - the slot is free again, after its last beat was accepted
   * - ``lerr_valid``, ``lerr_tag``, ``lerr_write``, ``lerr_sector``
     - in
     - 1, 10, 1, 2
     - an error beat for a malformed request
   * - ``lerr_credit``
     - out
     - 1
     - an error beat left the partition's two-entry queue
   * - ``record_valid``, ``record_slot``, ``record_data``
     - out
     - 1, 6, 64
     - the error record of a slot whose line completed with an error
   * - ``record_credit``
     - in
     - 1
     - the top has written the last record into the metadata macro
   * - ``beat_count``, ``error_count``
     - out
     - 32, 32
     - beats sent on the response port, and of them those with ``error``
   * - ``port_idle``
     - out
     - 1
     - nothing held from the input registers to the response output
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_tag``, ``rsp_sector``,
       ``rsp_last``, ``rsp_write``, ``rsp_error``, ``rsp_rdata``
     - out, in
     - as ``rsp<p>_*``
     - the response port

The top sends an error beat only while it holds one of two error credits, and
a port partition sends a record only while it holds its one record credit. At
reset the top holds both error credits and the partition its record credit.
The return credits follow the channel partition's rule: it holds 5 per port at
reset.

Link
====

Flit formats
------------

Request lane l carries ``tx_data<l>[41:40]`` = alignment field A and
``tx_data<l>[39:0]`` = payload bits [40l+39:40l]. Return lane l carries
``rx_data<l>[37:36]`` = A and ``rx_data<l>[35:0]`` = payload bits
[36l+35:36l]. Payload bit j of a field is codeword bit c[j] of that field's
code.

.. list-table::
   :header-rows: 1

   * - Flit
     - Header codeword
     - Data codeword
     - Spare
   * - request
     - payload [53:0], k = 47
     - payload [319:54], k = 256
     - none
   * - return
     - payload [17:0], k = 12
     - payload [283:18], k = 256
     - payload [287:284] = 0

.. list-table:: Request header information bits
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - command: 0 idle, 1 read, 2 write (all 32 strobes, data in this flit),
       3 write header, 4 write data, 5 to 7 reserved
   * - [3]
     - pseudo-channel
   * - [9:4]
     - link tag
   * - [46:10]
     - channel-local address

A read carries its mask in data bits [3:0], and its other data bits are zero.
A write's sector is address bits [1:0]. A partial write is a write header
flit with the strobes in data bits [31:0] and its other data bits zero,
followed in the next flit by a write data flit with the same tag,
pseudo-channel and address.

.. list-table:: Return header information bits
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind: 0 idle, 1 read data, 2 write acknowledgement, 3 reserved
   * - [7:2]
     - link tag
   * - [9:8]
     - sector
   * - [11:10]
     - status: 0 ok, 1 data error at the controller, 2 and 3 taken as 1

An idle flit has an all-zero payload, which is a valid codeword.

SEC-DED code
------------

For k information bits, r is the smallest value with 2^r >= k + r + 1, and
N = k + r. The codeword is c[0] to c[N]. Check bits sit at positions 1, 2, 4,
up to 2^(r-1), and information bits fill the other positions from 3 upward in
increasing order (information bit 0 at position 3). Check bit c[2^j] is the
XOR of every non-power-of-two position p in 1 to N with bit j of p set, and
c[0] is the XOR of c[1] to c[N].

The decoder forms the syndrome s, the XOR of every position p in 1 to N with
c[p] = 1, and the parity P, the XOR of c[0] to c[N].

.. list-table::
   :header-rows: 1

   * - s
     - P
     - Result
   * - 0
     - 0
     - clean
   * - any, s <= N
     - 1
     - single error at position s (c[0] when s = 0), corrected
   * - s > N
     - 1
     - uncorrectable
   * - not 0
     - 0
     - double error, uncorrectable

For example, a read data return for link tag 5, sector 2, status ok has
information bits ``12'h215``. Its header codeword c[17:0] is ``18'h0424D``.

Alignment and classification
----------------------------

In normal operation the n-th normal flit since training ended carries A = 00
for even n and A = 11 for odd n, the first being n = 0. A skip flit repeats
the A of the normal flit before it and has an all-zero payload. Skips are
never back to back. Each transmitter sends a skip once 4096 flits have passed
since its last one, in the first slot with nothing else to send, and sends one
regardless at 8192. A skip never falls between a partial write's two flits.

After realignment the receiver takes a vote on each lane, with E the A
expected for the next normal flit. A lane votes normal if A = E, skip if
A = ~E, and odd if A is 01 or 10.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Votes
     - Result
   * - 5 or more normal
     - A normal flit. A lane voting skip is out of alignment (channel down). An
       odd vote is a corrected alignment error.
   * - 5 or more skip
     - A skip flit. A lane voting normal is out of alignment (channel down). An
       odd vote is a corrected alignment error.
   * - 5 or more odd
     - The peer is training (channel down in normal operation).
   * - otherwise
     - Alignment lost (channel down).

A lane whose FIFO has no word is not a fault. The read side waits until all
eight lanes hold one.

Link errors
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event on a return flit
     - Outcome
   * - single error in a header or data field
     - corrected and counted
   * - one lane with an odd alignment vote
     - corrected and counted, per lane
   * - uncorrectable data field
     - a read's sector fails with cause 2, and an acknowledgement or an idle
       flit fails nothing. Either way it is counted, and the link stays up
   * - status 1, 2 or 3
     - the sector fails with cause 1
   * - uncorrectable header
     - channel down, cause 1 (header)
   * - a lane out of alignment, or no majority
     - channel down, cause 2 (alignment)
   * - five or more odd votes in normal operation
     - channel down, cause 3 (peer training)
   * - reserved kind, a tag not in use, or a sector not pending
     - channel down, cause 4 (protocol)

Training
--------

Training flits carry A = 01 for a marker and A = 10 for a training idle. A
group is one marker followed by 15 training idles, and every lane of a group
carries the same locked bit.

.. list-table::
   :header-rows: 1

   * - Lane
     - Marker payload
     - Training idle payload
   * - request (40 bits)
     - {locked, 3'b101, lane[3:0], 32'h5A5A_C3C3}
     - {locked, 3'b010, lane[3:0], 32'h0}
   * - return (36 bits)
     - {locked, 3'b101, lane[3:0], 28'hA5A_C3C3}
     - {locked, 3'b010, lane[3:0], 28'h0}

Both ends run the same procedure.

1. A side enters training. The partition does so after ``fab_rst_n`` and after
   a channel down. The controller does so at its reset and when its receiver
   sees five or more odd votes (the partition training). Either side also does
   so by step 6.
2. It sends training groups continuously. Its receiver deskews, each lane
   discarding words until a marker is at its head and holding it there. When
   all eight lanes hold a marker they are popped together. Every following
   flit must then be the same kind on all lanes, and the next marker on all
   lanes together confirms the alignment. Any disagreement restarts the deskew.
3. The locked bit of a group is 1 once the sender's own receiver is aligned.
4. A side ends training at a group boundary once it has sent at least four
   groups, its receiver is aligned, the peer has reported lock, and it has sent
   at least one whole group with locked = 1. The peer has reported lock when
   this side has received a marker with locked = 1 or its receiver has taken
   normal flit 0 (step 5). A locked marker counts when all eight lanes present
   it together, the marker that ends the deskew included, because a peer may
   send only one locked group. A peer sends normal flits only after such a
   group, so normal flit 0 stands in for its marker when a bit error has
   cleared the locked bit on one lane. The side then sends normal flits, the
   first with A = 00.
5. An aligned receiver takes the first flit after training with a majority of
   A = 00 as normal flit 0 and classifies from then on.
6. A side that has ended training while its receiver has not yet seen normal
   flit 0 enters training again in two cases. The first is a receiver that
   restarts its deskew, for example at a bit error in the A field of the peer's
   last training group. The peer may have ended training and sends no more
   markers, so that receiver could not align again. The second is a marker
   presented on all eight lanes together of which not all carry locked = 1.
   Such a marker means that the peer has restarted training (at a controller
   reset or an fclk reset, for example). The peer's receiver cannot align while
   normal flits arrive, so its markers keep locked = 0 until this side trains
   too.
7. A peer that is already up sees the training flits of step 6 as five or more
   odd votes. The controller then enters training by step 1, and the partition
   takes a channel down with cause 3, after which it trains again.

The partition's link is up when its transmitter has ended training and its
receiver has seen normal flit 0, and issue starts then. The credits are not
reloaded at link-up: they count exactly, because answers of the last channel
down may still wait in the return buffer.
Until then the partition issues nothing, and commands wait in its queues.
A return to training by step 6 is therefore not a channel down, and the
partition's down count and last down cause keep their values.

Channel down
------------

On a channel down the partition stops issuing. It answers every pending sector
of every outstanding link tag once, with ``cr_error`` = 1, ``cr_cause`` = 3 and
``cr_rdata`` = 0, and discards returns that arrive meanwhile. A sector returned
in the flit just before the one that takes the channel down may also be
answered this way. It then retrains.
Commands still in its queues are kept and issue after the next link-up. At the
ports each answered sector is a beat with ``error`` set, and every request is
still answered once.

Controller obligations
----------------------

The controller must:

* execute each pseudo-channel's commands in link order
* answer each read with one read data flit per masked sector, reading sector s
  at local address {addr[36:2], s}, and each write with one acknowledgement for
  sector addr[1:0]
* hold at least 32 outstanding commands, the most the partition sends
* drop its command queue and every answer not yet sent, writes included, when
  it enters training
* keep its rx clock within 100 ppm of fclk, its lanes within one flit of one
  another, and its data valid 180 ps either side of its clock edge
* send skips and train by the rules above.

The partition runs at full rate while the controller puts a read's answer on
its return lanes within 20 cycles of the command flit being complete at its
request pins (Loupe-AIU block specification, Credit loop).

Ring
====

Packet
------

A packet is ten bytes on consecutive ring_clk cycles with ``ring_in_valid``
high on each. The ring runs ``ring_in``, the top node (node 0), partitions 0 to
3 (nodes 1 to 4), ``ring_out``. Each node registers the ring once and forwards
every byte, so a packet leaves five ring_clk cycles after it enters.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - [7:6] op (0 read, 1 write, 2 and 3 reserved), [5:3] node, [2] 0,
       [1] refused, [0] done
   * - 1
     - register address
   * - 2 to 9
     - data[63:0], least significant byte first

The addressed node sets done. A read replaces the data bytes with the register
value. A refused write sets refused and changes nothing. Packets with a
reserved op, or addressed to no node, pass unchanged with done = 0. A read of
an address with no register returns zero, and a write to it has no effect.
A write to a read-only register (``SNAP_DATA``, ``SNAP_STATUS``) that is not
refused changes nothing, and the node still sets done. Register bits above a field's width
read as zero and are ignored on a write.

Top registers (node 0)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 54

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00 to 0x02
     - ``LINE_HASH_ROW0`` to ``ROW2``
     - rw
     - shadow line hash rows [39:0]
   * - 0x03 to 0x05
     - ``SECTOR_HASH_ROW0`` to ``ROW2``
     - rw
     - shadow sector hash rows [39:0]
   * - 0x06
     - ``BOUNDARY``
     - rw
     - shadow boundary [34:0], reset 0
   * - 0x07
     - ``LIMIT``
     - rw
     - shadow limit [34:0], reset all ones
   * - 0x08
     - ``COMMIT``
     - w, r
     - a write starts a commit. Read: [1:0] 0 none, 1 accepted, 2 refused
       busy, 3 refused singular, [2] pending
   * - 0x09
     - ``SNAP_ADDR``
     - rw
     - [8:0] snapshot index, and a write starts a snapshot
   * - 0x0A
     - ``SNAP_DATA``
     - r
     - the snapshot value
   * - 0x0B
     - ``SNAP_STATUS``
     - r
     - [0] snapshot ready

While a commit is pending every write to the top node is refused. While a
snapshot is pending every write to that node is refused. A commit is
evaluated in the fclk domain from the shadow values captured when its request
arrives. A block that is not idle gives status 2 whatever the matrices, and an
idle block with a singular submatrix gives 3. An accepted commit updates all
active copies in one fclk cycle.

Partitions (nodes 1 to 4) have only ``SNAP_ADDR``, ``SNAP_DATA`` and
``SNAP_STATUS`` at 0x09 to 0x0B.

Snapshot indexes
----------------

A snapshot copies one fclk-domain value into ``SNAP_DATA``. Counters are 32
bits and saturate, and an index that a node does not use reads zero.

.. list-table:: Top (node 0)
   :header-rows: 1

   * - Index
     - Value
   * - 0x00 to 0x07
     - active copies of registers 0x00 to 0x07
   * - 0x10 + p
     - requests accepted at port p
   * - 0x14 + p
     - response beats sent at port p
   * - 0x18 + p
     - error beats sent at port p
   * - 0x1C
     - joined lines ended in error
   * - 0x1D
     - commits accepted
   * - 0x1E
     - commits refused
   * - 0x1F
     - [0] block idle
   * - 0x100 + slot
     - error record of join slot port x 64 + index

.. list-table:: Error record
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - tag
   * - [13:10]
     - requested mask
   * - [17:14]
     - sectors returned without error
   * - [19:18]
     - cause of the first failed sector (as ``cr_cause``)
   * - [20+8s+7:20+8s]
     - for sector s, {channel[1:0], link tag[5:0]}
   * - [63:52]
     - 0

.. list-table:: Partition (node 1 + chan_id)
   :header-rows: 1

   * - Index
     - Value
   * - 0x00
     - link state: 0 down, 1 training, 2 up
   * - 0x01
     - corrected header errors
   * - 0x02
     - corrected data errors
   * - 0x03
     - corrected alignment errors
   * - 0x04
     - uncorrectable data errors
   * - 0x05
     - channel downs
   * - 0x06
     - credits
   * - 0x07
     - link tags in use
   * - 0x08
     - last down cause: 1 header, 2 alignment, 3 peer training, 4 protocol

Resets
======

``fab_rst_n`` resets the fclk domain of both levels and every rx lane domain.
``ring_rst_n`` resets the ring domain. Both are active low and asynchronous at
the pin, and each may be asserted alone or with the other at any time,
including in the middle of a transfer between clocks. fclk must run during
``fab_rst_n`` and ring_clk during ``ring_rst_n``. An rx clock may be stopped.

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Port
     - While fclk is in reset
     - While the ring is in reset
   * - ``req<p>_ready``
     - 0
     - unaffected
   * - ``rsp<p>_valid``
     - 0
     - unaffected
   * - ``ch<c>_tx_data<l>``
     - 0
     - unaffected
   * - ``ch<c>_tx_clk<l>``
     - As the reset takes effect, each lane sends one more word, all zero
       (A = 00), and ``tx_clk`` then stays high. A partial write may lose its
       data flit.
     - unaffected
   * - ``ring_out_valid``
     - unaffected
     - 0
   * - ``ring_in`` bytes
     - forwarded as usual
     - dropped

When the reset ends, a request offered in the first cycle that ``req_ready``
is high is accepted. The ring has no ready signal, so its reset is taken to
end on the second ring_clk rising edge after ``ring_rst_n`` rises, when the
nodes' two-stage reset synchronizers release. A packet whose first byte is
sampled on the third edge or later is handled, and bytes sampled on the first
two edges are dropped. The ring master must not release ``ring_rst_n`` in the
middle of a packet.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Reset
     - Minimum
     - Reason
   * - ``fab_rst_n``
     - 16 fclk cycles
     - Two synchronizer stages, one cycle for the top's and the partitions'
       synchronizers to agree, one cycle in which every pipeline valid bit,
       pointer and credit is cleared and each lane's reset request is set, and
       the lane handshake while the rx clocks run. That handshake is four
       crossings (request in, acknowledge out, request released, acknowledge
       released), each of two stages plus up to one cycle of phase, which is
       12 cycles. 2 + 1 + 1 + 12 = 16.
   * - ``ring_rst_n``
     - 4 ring_clk cycles
     - Two synchronizer stages, one cycle for the five nodes' synchronizers to
       agree, and one cycle in which every ring register is cleared.

When both resets are asserted, ``fab_rst_n`` must not rise before
``ring_rst_n``. The ring reset clears a commit or snapshot request held on the
ring side only on the third ring_clk edge after ``ring_rst_n`` falls, and an
fclk domain already out of reset would take that request.

Each rx lane's reset request is an fclk flip-flop that the fclk reset sets and
only that lane's acknowledgement clears. The lane's rx domain is held in reset
while the synchronized request is high, and its FIFO read side stays in reset
until the handshake has completed both phases. A lane whose clock is stopped
therefore stays down, and comes up once its clock runs, also when the clock
first starts after ``fab_rst_n`` has ended. Its channel stays in training until
then, and requests to that channel wait. A return lane whose clock stops in
normal operation stalls its channel's returns until it runs again, because an
empty FIFO is not a fault.

A reset alone
-------------

Each effect below follows a reset held for at least its minimum length. A
shorter reset is outside this specification.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect in mid-traffic
   * - ``fab_rst_n`` alone
     - Every request in flight is dropped without a response, and a write in
       flight may or may not reach memory. The active hashes, boundary and
       limit return to their reset values, and the fclk counters are cleared.
       The error records in the metadata macro are not cleared. Every link retrains, and the controllers drop their
       queues. The shadow registers keep their values. A commit or snapshot
       still pending on the ring side is answered after the reset. Such a
       commit is evaluated as the reset ends, while the block does not yet
       count as idle (four quiet cycles are needed, see Hashes), so it is
       normally refused as busy and must be repeated.
   * - ``ring_rst_n`` alone
     - Shadow registers return to their reset values, ``COMMIT`` reads none and
       not pending, ``SNAP_ADDR``, ``SNAP_DATA`` and ``SNAP_STATUS`` of every
       node read 0, and a ring packet in flight is lost. A pending snapshot or
       commit is abandoned on the ring side, but a commit already captured by
       the fclk side still completes. Crossbar traffic, the active hashes and
       the fclk counters are unchanged.
   * - both
     - Everything returns to its reset state, and the links retrain.
